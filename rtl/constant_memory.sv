// Constant macros K0 to K2 with the port arbiter for fit reads, slot prefetch and ring writes.
module constant_memory (
  input  logic             clk,             // free-running, for the macro wrappers
  input  logic             control_clk,     // store clock gate output
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             hold,

  // FIT READS
  input  logic             fit_read,
  input  logic [5:0]       fit_sector,
  input  logic [1:0]       fit_word,
  input  logic             prefetch_allowed, // a read now lands after the last fit word is used

  // SLOT PREFETCH
  input  logic             road_begin,
  input  logic             write_slot,
  input  logic [1:0][5:0]  slot_sector,
  output logic [1:0]       prefetch_busy,
  output logic             capture_valid,   // read_word holds a prefetched word
  output logic             capture_slot,
  output logic             capture_word4,   // word 4, else word 0
  output logic [191:0]     read_word,

  // RING WRITES
  input  logic             constant_write_valid,
  input  logic [1:0]       constant_write_macro,
  input  logic [8:0]       constant_write_address,
  input  logic [63:0]      constant_write_data,
  output logic             constant_write_done,
  output logic             busy,

  // SELF-TEST
  input  logic             bist_access,
  input  logic             bist_write,
  input  logic [8:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_expect,
  input  logic [2:0]       bist_enable,
  output logic [2:0]       bist_mismatch
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ISSUED,
    WRITE_DONE,
    WRITE_RELEASE
  } write_state_t;

  logic [1:0]   pending_word0;
  logic [1:0]   pending_word4;
  logic         prefetch_grant;
  logic         prefetch_slot;
  logic         prefetch_word4;
  logic         write_grant;
  write_state_t write_state;

  logic [2:0]   select;
  logic         write;
  logic [8:0]   address;

  logic [3:1]   tag_valid;               // prefetch read in flight, by cycles since the request
  logic [3:1]   tag_slot;
  logic [3:1]   tag_word4;

  // ARBITER
  // Fit reads come first, then the prefetch, then a ring write. A ring write
  // reaches this port only while the core is drained.
  assign prefetch_slot  = ~pending_word0[0] & ~pending_word4[0];
  assign prefetch_word4 = ~pending_word0[prefetch_slot];
  assign prefetch_grant = prefetch_allowed & ~hold & (|pending_word0 | |pending_word4);
  assign write_grant    = constant_write_valid & write_state == WRITE_IDLE
                        & ~fit_read & ~prefetch_grant & ~hold;

  // PREFETCH REQUESTS
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_word0 <= 2'b00;
      pending_word4 <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (road_begin && write_slot == slot[0]) begin
          pending_word0[slot] <= 1'b1;
          pending_word4[slot] <= 1'b1;
        end else if (prefetch_grant && prefetch_slot == slot[0]) begin
          if (prefetch_word4) begin
            pending_word4[slot] <= 1'b0;
          end else begin
            pending_word0[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // MACRO CONTROL FLOPS
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 3'b000;
      write  <= 1'b0;
    end else begin
      select <= 3'b000;
      write  <= 1'b0;
      if (fit_read || prefetch_grant) begin
        select <= 3'b111;
      end else if (write_grant) begin
        select <= 3'b001 << constant_write_macro;
        write  <= 1'b1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (fit_read) begin
      address <= {fit_sector, 1'b0, fit_word};
    end else if (prefetch_grant) begin
      address <= {slot_sector[prefetch_slot], prefetch_word4, 2'b00};
    end else if (write_grant) begin
      address <= constant_write_address;
    end
  end

  // PREFETCH CAPTURE
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[2:1], prefetch_grant};
    end
  end

  always_ff @(posedge control_clk) begin
    tag_slot  <= {tag_slot[2:1], prefetch_slot};
    tag_word4 <= {tag_word4[2:1], prefetch_word4};
  end

  assign capture_valid = tag_valid[3];
  assign capture_slot  = tag_slot[3];
  assign capture_word4 = tag_word4[3];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      prefetch_busy[slot] = pending_word0[slot] | pending_word4[slot];
      for (int stage = 1; stage <= 3; stage++) begin
        prefetch_busy[slot] = prefetch_busy[slot] | (tag_valid[stage] & tag_slot[stage] == slot[0]);
      end
    end
  end

  // RING WRITE HANDSHAKE
  // The request stays high for a while after the done pulse, so the write
  // state waits for it to fall before another write can start.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (write_grant) begin
            write_state <= WRITE_ISSUED;
          end
        end
        WRITE_ISSUED: begin
          write_state <= WRITE_DONE;
        end
        WRITE_DONE: begin
          write_state <= WRITE_RELEASE;
        end
        default: begin
          if (!constant_write_valid) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  assign constant_write_done = write_state == WRITE_DONE;

  assign busy = |pending_word0 | |pending_word4 | |tag_valid | |select
              | write_state != WRITE_IDLE | constant_write_valid;

  // MACROS
  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    sram_512x64 u_ram (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .select        (select[macro]),
      .write         (write),
      .address       (address),
      .write_data    (constant_write_data),
      .read_data     (read_word[64 * macro +: 64]),
      .bist_enable   (bist_enable[macro]),
      .bist_access   (bist_access),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[macro])
    );
  end

endmodule

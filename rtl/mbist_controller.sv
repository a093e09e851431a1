// March C- memory self-test controller for the 13 macros, one group at a time.
module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // START HANDSHAKE AND STATUS
  input  logic        start_request,     // from the TAP domain
  output logic        start_acknowledge,
  output logic [15:0] status,            // macro fail bits, busy, fail, done
  output logic        busy,

  // MACRO BUSES
  output logic        bist_access,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic        bist_data,
  output logic        bist_expect,
  output logic [12:0] bist_enable,       // A0 to A4, S0 to S2, P0, P1, K0 to K2
  input  logic [12:0] bist_mismatch
);

  // March elements: w0 up, (r0, w1) up, (r1, w0) up, (r0, w1) down,
  // (r1, w0) down, r0 up.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic        arrive;
  logic        launch;
  logic        run_clk;

  logic        running;
  logic        draining;
  logic        drain_count;
  logic [1:0]  group;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second;                   // second operation at this address
  logic [1:0]  read_stage;               // read strobe, aligned with the mismatch in stage 1
  logic [1:0]  expect_stage;
  logic        clear_pending;            // the first compare of a run clears the fail bits
  logic [12:0] fail_bits;
  logic        fail;
  logic        done;

  logic        pair;
  logic        descending;
  logic        last_address;
  logic        address_done;
  logic        read_background;
  logic [8:0]  address_step;
  logic [12:0] hit;
  logic [12:0] fail_bits_next;
  logic [1:0]  group_next;

  // START HANDSHAKE
  // A request that arrives during a run is acknowledged and ignored.
  handshake_sink u_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (start_request),
    .busy        (1'b0),
    .finish      (arrive),
    .arrive      (arrive),
    .acknowledge (start_acknowledge)
  );

  assign launch = arrive & ~running;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (running | launch),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  // OPERATION DECODE
  assign pair            = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign last_address    = descending ? (address == 9'd0) : (address == 9'd511);
  assign address_done    = ~pair | second;
  assign address_step    = descending ? address - 9'd1 : address + 9'd1;
  assign read_background = (element == 3'd2) | (element == 3'd4);

  assign bist_data    = (element == 3'd1) | (element == 3'd3);
  assign bist_address = address;
  assign bist_expect  = expect_stage[1];

  // GROUPS
  function automatic logic [12:0] group_macros(input logic [1:0] index);
    case (index)
      2'd0:    group_macros = 13'b0_0000_1010_0011;  // A0, A1, S0, S2
      2'd1:    group_macros = 13'b0_1001_0100_0100;  // A2, S1, P0, K1
      2'd2:    group_macros = 13'b1_0110_0000_1000;  // A3, P1, K0, K2
      default: group_macros = 13'b0_0000_0001_0000;  // A4
    endcase
  endfunction

  assign group_next = group + 2'd1;

  // SEQUENCE
  // bist_access (running and not draining) and bist_write (element 0, or the
  // second operation of a pair) are kept as flops and set with the state they
  // decode, because they reach every macro wrapper across the die.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= 1'b0;
      group       <= 2'd0;
      element     <= 3'd0;
      address     <= 9'd0;
      second      <= 1'b0;
      bist_enable <= 13'd0;
      bist_access <= 1'b0;
      bist_write  <= 1'b1;
    end else if (launch) begin
      running     <= 1'b1;
      draining    <= 1'b0;
      drain_count <= 1'b0;
      group       <= 2'd0;
      element     <= 3'd0;
      address     <= 9'd0;
      second      <= 1'b0;
      bist_enable <= group_macros(2'd0);
      bist_access <= 1'b1;
      bist_write  <= 1'b1;
    end else if (draining) begin
      // Two idle cycles let the last compare of the group finish before
      // its macros are released.
      drain_count <= ~drain_count;
      if (drain_count) begin
        draining   <= 1'b0;
        element    <= 3'd0;
        bist_write <= 1'b1;
        if (group == 2'd3) begin
          running     <= 1'b0;
          bist_enable <= 13'd0;
        end else begin
          group       <= group_next;
          bist_enable <= group_macros(group_next);
          bist_access <= 1'b1;
        end
      end
    end else if (address_done) begin
      second     <= 1'b0;
      bist_write <= (element == 3'd0) & ~last_address;
      if (!last_address) begin
        address <= address_step;
      end else begin
        // The address runs on across the turn of an element, except where
        // the direction changes and the first address is the last one.
        if (element != 3'd2 && element != 3'd4) begin
          address <= address_step;
        end
        if (element == LAST_ELEMENT) begin
          draining    <= 1'b1;
          bist_access <= 1'b0;
        end else begin
          element <= element + 3'd1;
        end
      end
    end else begin
      second     <= 1'b1;
      bist_write <= 1'b1;
    end
  end

  // COMPARE
  // The wrapper's read data appears two cycles after the operation is on
  // the bus, so the strobe and the expected background are delayed to match.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage   <= 2'b00;
      expect_stage <= 2'b00;
    end else begin
      read_stage   <= {read_stage[0], bist_access & ~bist_write};
      expect_stage <= {expect_stage[0], read_background};
    end
  end

  assign hit            = bist_enable & bist_mismatch & {13{read_stage[1]}};
  assign fail_bits_next = (clear_pending ? 13'd0 : fail_bits) | hit;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      fail_bits     <= 13'd0;
      fail          <= 1'b0;
      done          <= 1'b0;
    end else if (launch) begin
      clear_pending <= 1'b1;
      done          <= 1'b0;
    end else begin
      if (read_stage[1]) begin
        clear_pending <= 1'b0;
        fail_bits     <= fail_bits_next;
        fail          <= |fail_bits_next;
      end
      if (draining && drain_count && group == 2'd3) begin
        done <= 1'b1;
      end
    end
  end

  assign busy   = running;
  assign status = {fail_bits, running, fail, done};

endmodule

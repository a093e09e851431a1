// Two road slots of candidates, space points and prefetched constant words.
module candidate_store (
  input  logic                          clk,            // store clock gate output
  input  logic                          rst_n,

  // GATHER SIDE
  output logic                          slot_free,
  output logic                          write_slot,
  input  logic                          road_begin,
  input  logic [9:0]                    road_pattern,
  input  logic [5:0]                    road_sector,
  input  logic [4:0]                    axial_write,
  input  logic [4:0][2:0]               axial_index,
  input  logic [4:0][13:0]              axial_position,
  input  logic [2:0][7:0]               point_write,
  input  logic [2:0][7:0][2:0]          point_axial_index,
  input  logic [2:0][13:0]              point_stereo,
  input  logic                          road_commit,
  input  logic [4:0][3:0]               candidate_count,
  input  logic                          road_truncated,
  input  logic                          marker_commit,
  input  logic [7:0]                    event_road,
  input  logic [7:0]                    event_axial,
  input  logic [7:0]                    event_stereo,
  input  logic [3:0]                    event_flags,

  // PREFETCH CAPTURE
  input  logic                          capture_valid,
  input  logic                          capture_slot,
  input  logic                          capture_word4,
  input  logic [191:0]                  read_word,

  // FIT SIDE
  input  logic [1:0]                    release_slot,
  output logic [1:0]                    slot_road,
  output logic [1:0]                    slot_marker,
  output logic [1:0][9:0]               slot_pattern,
  output logic [1:0][5:0]               slot_sector,
  output logic [1:0][4:0][3:0]          slot_count,
  output logic [1:0]                    slot_truncated,
  output logic [1:0][27:0]              slot_event,     // road, axial and stereo event numbers, flags
  output logic [1:0][191:0]             slot_word0,
  output logic [1:0][191:0]             slot_word4,
  output logic [1:0][4:0][7:0][13:0]    slot_axial,
  output logic [1:0][2:0][7:0][2:0]     slot_point_axial,
  output logic [1:0][2:0][7:0][13:0]    slot_point_stereo,
  output logic                          occupied
);

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot  <= 1'b0;
      slot_road   <= 2'b00;
      slot_marker <= 2'b00;
    end else begin
      if (road_commit || marker_commit) begin
        write_slot <= ~write_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (release_slot[slot]) begin
          slot_road[slot]   <= 1'b0;
          slot_marker[slot] <= 1'b0;
        end else if (write_slot == slot[0]) begin
          if (road_commit) begin
            slot_road[slot] <= 1'b1;
          end
          if (marker_commit) begin
            slot_marker[slot] <= 1'b1;
          end
        end
      end
    end
  end

  assign slot_free = ~slot_road[write_slot] & ~slot_marker[write_slot];
  assign occupied  = |slot_road | |slot_marker;

  // SLOT CONTENTS
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic selected;

    assign selected = write_slot == slot;

    always_ff @(posedge clk) begin
      if (selected && road_begin) begin
        slot_pattern[slot] <= road_pattern;
        slot_sector[slot]  <= road_sector;
      end

      if (selected && road_commit) begin
        slot_count[slot]     <= candidate_count;
        slot_truncated[slot] <= road_truncated;
      end

      if (selected && marker_commit) begin
        slot_event[slot] <= {event_road, event_axial, event_stereo, event_flags};
      end

      if (capture_valid && capture_slot == slot && !capture_word4) begin
        slot_word0[slot] <= read_word;
      end

      if (capture_valid && capture_slot == slot && capture_word4) begin
        slot_word4[slot] <= read_word;
      end
    end

    for (genvar layer = 0; layer < 5; layer++) begin : g_layer
      always_ff @(posedge clk) begin
        if (selected && axial_write[layer]) begin
          slot_axial[slot][layer][axial_index[layer]] <= axial_position[layer];
        end
      end
    end

    for (genvar stereo = 0; stereo < 3; stereo++) begin : g_stereo
      for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        always_ff @(posedge clk) begin
          if (selected && point_write[stereo][entry]) begin
            slot_point_axial[slot][stereo][entry]  <= point_axial_index[stereo][entry];
            slot_point_stereo[slot][stereo][entry] <= point_stereo[stereo];
          end
        end
      end
    end
  end

endmodule

// Road port register with pause, settings gating and the start of roads and markers.
module road_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        settings_valid,
  input  logic        pause,

  // ROAD PORT
  input  logic        road_valid,
  output logic        road_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] road_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ALIGNMENT
  output logic        head_valid,
  output logic        head_marker,
  output logic [7:0]  head_event,
  input  logic        discard,
  input  logic        run,

  // PATTERN READ
  output logic        pattern_read,
  output logic [9:0]  pattern_number,

  // ROAD START
  input  logic        slot_free,
  input  logic        bank_full,
  input  logic        gather_busy,
  output logic        launch,

  // ROAD MARKER
  input  logic [7:0]  bank_event_axial,
  input  logic [7:0]  bank_event_stereo,
  input  logic [2:0]  bank_errors,
  output logic        release_bank,
  output logic        marker_commit,
  output logic [7:0]  event_road,
  output logic [7:0]  event_axial,
  output logic [7:0]  event_stereo,
  output logic [3:0]  event_flags,

  // STATUS
  output logic        stopped,
  output logic        idle
);

  logic       word_valid;
  logic       word_marker;
  logic [9:0] word_number;       // pattern number, or event number in bits 7:0
  logic       pattern_issued;    // pattern read done, data valid from the next cycle
  logic       at_boundary;       // last word taken was a marker, or none since reset
  logic       fresh;             // no road taken since reset
  logic       accept;
  logic       slot_ready;
  logic       start;
  logic       pop;
  logic       mismatch;

  // PORT
  assign road_ready = !word_valid && settings_valid && !hold && !(at_boundary && pause);
  assign accept     = road_valid && road_ready;

  assign head_valid     = word_valid;
  assign head_marker    = word_marker;
  assign head_event     = word_number[7:0];
  assign pattern_number = word_number;

  // PATTERN READ
  // The pattern is read as soon as the road is held, so the slot and bank
  // checks below reach only flops and not the macro pins.
  assign pattern_read = word_valid && !word_marker && run && !pattern_issued && !hold;

  // START OF A ROAD OR MARKER
  // A commit fills the slot, so slot_free is looked at again only from the
  // cycle after it.
  assign slot_ready   = word_valid && run && !launch && !gather_busy && !marker_commit
                     && slot_free && bank_full && !hold;
  assign start        = slot_ready && !word_marker && pattern_issued;
  assign release_bank = slot_ready && word_marker;
  assign pop          = discard || start || release_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid     <= 1'b0;
      pattern_issued <= 1'b0;
      launch         <= 1'b0;
      marker_commit  <= 1'b0;
      at_boundary    <= 1'b1;
      fresh          <= 1'b1;
    end else begin
      if (accept) begin
        word_valid  <= 1'b1;
        at_boundary <= road_data[15];
      end else if (pop) begin
        word_valid <= 1'b0;
      end
      if (accept && !road_data[15]) begin
        fresh <= 1'b0;
      end
      if (pop) begin
        pattern_issued <= 1'b0;
      end else if (pattern_read) begin
        pattern_issued <= 1'b1;
      end
      launch        <= start;
      marker_commit <= release_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_marker <= road_data[15];
      word_number <= road_data[9:0];
    end
  end

  // MARKER RECORD
  assign mismatch = bank_event_axial != word_number[7:0] || bank_event_stereo != word_number[7:0];

  always_ff @(posedge clk) begin
    if (release_bank) begin
      event_road   <= word_number[7:0];
      event_axial  <= bank_event_axial;
      event_stereo <= bank_event_stereo;
      event_flags  <= {mismatch, bank_errors};
    end
  end

  // STATUS
  assign stopped = fresh || (at_boundary && pause);
  assign idle    = !word_valid && !launch && !gather_busy && !marker_commit;

endmodule

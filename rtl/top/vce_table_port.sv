// Streams one lane's table to its sequence detector as 512 beats.
module vce_table_port (
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic         scan_en,

  input  logic         stream_req,
  input  logic         table_complete,
  input  logic         builder_visit,
  output logic         stream_state,      // requested or running
  output logic         running,
  output logic [6:0]   sent_phases,       // phases wholly read from the table

  // Table store
  output logic         read_req,
  output logic [7:0]   read_addr,
  input  logic         read_grant,
  input  logic [127:0] read_data,

  // Stream
  output logic         tbl_valid,
  input  logic         tbl_ready,
  output logic [63:0]  tbl_data,
  output logic         tbl_last
);

  logic       requested;
  logic [8:0] word_count;       // words read from the table
  logic       inflight;         // a word arrives from the macro this cycle
  logic [2:0] held;             // beats waiting in the two word slots
  logic [1:0] pop_index;        // slot and half of the next beat
  logic       push_slot;
  logic [9:0] beat;             // beats passed to the output stage
  logic       start;
  logic       take;
  logic       pop;
  logic       skid_valid;
  logic       skid_last;
  logic       out_free;

  // The output stage is a skid buffer: a beat leaves the word slots only
  // while the skid register is empty, so tbl_ready reaches nothing but the
  // output and skid registers.
  assign start    = requested && !running && table_complete && !builder_visit;
  assign take     = tbl_valid && tbl_ready;
  assign out_free = !tbl_valid || take;
  assign pop      = running && held != 3'd0 && !skid_valid;

  // A word is read only when both its beats fit in the slots, counting the
  // word in flight.
  assign read_req  = running && !word_count[8] && (held + {inflight, 1'b0}) <= 3'd2;
  assign read_addr = word_count[7:0];

  assign sent_phases  = word_count[8:2];
  assign stream_state = requested || running;

  // CONTROL
  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      requested  <= 1'b0;
      running    <= 1'b0;
      word_count <= 9'd0;
      inflight   <= 1'b0;
      held       <= 3'd0;
      pop_index  <= 2'd0;
      push_slot  <= 1'b0;
      beat       <= 10'd0;
      tbl_valid  <= 1'b0;
      tbl_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      if (stream_req) begin
        requested <= 1'b1;
      end else if (start) begin
        requested <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
      end else if (take && tbl_last) begin
        running <= 1'b0;
      end

      if (start) begin
        word_count <= 9'd0;
      end else if (read_grant) begin
        word_count <= word_count + 9'd1;
      end

      inflight <= read_grant;

      if (start) begin
        held <= 3'd0;
      end else begin
        held <= held + {inflight, 1'b0} - {2'd0, pop};
      end

      if (start) begin
        push_slot <= 1'b0;
      end else if (inflight) begin
        push_slot <= ~push_slot;
      end

      if (start) begin
        pop_index <= 2'd0;
        beat      <= 10'd0;
      end else if (pop) begin
        pop_index <= pop_index + 2'd1;
        beat      <= beat + 10'd1;
      end

      if (out_free) begin
        tbl_valid <= skid_valid || pop;
        tbl_last  <= skid_valid ? skid_last : beat == 10'd511;
      end

      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
        skid_last  <= beat == 10'd511;
      end
    end
  end

  // WORD SLOTS
  logic         slot0_clk;
  logic         slot1_clk;
  logic [127:0] slot0;
  logic [127:0] slot1;

  vce_clock_gate u_slot0_gate (
    .clk         (dsp_clk),
    .enable      (inflight & ~push_slot),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  vce_clock_gate u_slot1_gate (
    .clk         (dsp_clk),
    .enable      (inflight & push_slot),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= read_data;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= read_data;
  end

  // OUTPUT AND SKID REGISTERS
  logic        out_clk;
  logic        skid_clk;
  logic [63:0] next_beat;
  logic [63:0] skid_data;

  always_comb begin
    case (pop_index)
      2'd0: next_beat = slot0[63:0];
      2'd1: next_beat = slot0[127:64];
      2'd2: next_beat = slot1[63:0];
      default: next_beat = slot1[127:64];
    endcase
  end

  vce_clock_gate u_out_gate (
    .clk         (dsp_clk),
    .enable      (out_free & (skid_valid | pop)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  vce_clock_gate u_skid_gate (
    .clk         (dsp_clk),
    .enable      (~out_free & pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    tbl_data <= skid_valid ? skid_data : next_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= next_beat;
  end

endmodule

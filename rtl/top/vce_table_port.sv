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
  output logic [6:0]   sent_phases,       // phases wholly loaded into the output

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
  logic [9:0] beat;             // next beat to load into the output register
  logic       word_ready;       // the macro output holds the word of this beat
  logic       inflight;         // that word is being read in this cycle
  logic       data_ok;
  logic       take;
  logic       load_out;
  logic       next_early;
  logic       need_word;
  logic       start;

  assign take    = tbl_valid && tbl_ready;
  assign start   = requested && !running && table_complete && !builder_visit;
  assign data_ok = word_ready || inflight;

  assign load_out = running && !beat[9] && data_ok && (!tbl_valid || take);

  // The macro holds its read data until the next read, so each word is read
  // once. The next word is read at the edge that loads the second half of
  // the current one. A read that loses to a builder write is asked again.
  assign next_early = load_out && beat[0] && (beat != 10'd511);
  assign need_word  = running && !beat[9] && !word_ready && !inflight;
  assign read_req   = next_early || need_word;
  assign read_addr  = next_early ? beat[8:1] + 8'd1 : beat[8:1];

  assign sent_phases  = beat[9:3];
  assign stream_state = requested || running;

  // CONTROL
  always_ff @(posedge dsp_clk) begin
    if (!dsp_rst_n) begin
      requested  <= 1'b0;
      running    <= 1'b0;
      beat       <= 10'd0;
      word_ready <= 1'b0;
      inflight   <= 1'b0;
      tbl_valid  <= 1'b0;
      tbl_last   <= 1'b0;
    end else begin
      if (stream_req) begin
        requested <= 1'b1;
      end else if (start) begin
        requested <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
        beat    <= 10'd0;
      end else if (take && tbl_last) begin
        running <= 1'b0;
      end else if (load_out) begin
        beat <= beat + 10'd1;
      end

      inflight   <= read_grant;
      word_ready <= data_ok && !(load_out && beat[0]) && !start;

      if (load_out) begin
        tbl_valid <= 1'b1;
        tbl_last  <= beat == 10'd511;
      end else if (take) begin
        tbl_valid <= 1'b0;
        tbl_last  <= 1'b0;
      end
    end
  end

  // DATA
  logic out_clk;

  vce_clock_gate u_out_gate (
    .clk         (dsp_clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    tbl_data <= beat[0] ? read_data[127:64] : read_data[63:0];
  end

endmodule

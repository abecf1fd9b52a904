// Output beat packer

module stream_out
  import nfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pass2_active,
  input  logic         sum_next_odd,
  input  logic         sum_valid_even,
  input  logic         sum_valid_odd,
  input  logic [63:0]  sum_data,
  output logic [127:0] m_axis_tdata,
  output logic [2:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         beat_sent,
  output logic         row_sent
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Hold the even word of a beat
  logic [63:0] half;
  logic        half_clock;

  clock_gate u_half_gate (
    .clk        (clk),
    .enable     (sum_valid_even),
    .test_enable(scan_en),
    .gated_clk  (half_clock)
  );

  always_ff @(posedge half_clock) begin
    half <= sum_data;
  end

  // Form a beat with the odd word
  logic [127:0] new_data;
  logic         new_last;
  logic [5:0]   beat_index;

  assign new_data = {sum_data, half};
  assign new_last = beat_index == 6'd63;

  // Two-entry output queue.
  // Only the read pointer, the count and the sent flags follow m_axis_tready,
  // and the entries load regardless of it, because the port leaves too little
  // of the cycle to steer 256 data flops.
  logic [1:0][127:0] entry_data;
  logic [1:0]        entry_last;
  logic [1:0]        entry_pass2;
  logic [1:0]        entry_enable_q;
  logic [1:0]        entry_clock;
  logic [1:0]        entry_high_clock;
  logic [1:0]        count;
  logic              write_pointer;
  logic              write_pointer_next;
  logic              read_pointer;
  logic              out_valid;
  logic              take;

  assign take = out_valid && m_axis_tready;
  assign write_pointer_next = write_pointer ^ sum_valid_odd;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_index <= '0;
      count <= '0;
      out_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_last <= '0;
      entry_pass2 <= '0;
      entry_enable_q <= '0;
      row_sent <= 1'b0;
    end else begin
      if (sum_valid_odd) begin
        beat_index <= beat_index + 6'd1;
        entry_last[write_pointer] <= new_last;
        entry_pass2[write_pointer] <= pass2_active;
      end
      count <= count + 2'(sum_valid_odd) - 2'(take);
      out_valid <= count + 2'(sum_valid_odd) - 2'(take) != 2'd0;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer ^ take;
      entry_enable_q[0] <= sum_next_odd && !write_pointer_next;
      entry_enable_q[1] <= sum_next_odd && write_pointer_next;

      // Report a sent row a cycle late, to keep the port off the sequencer
      row_sent <= take && entry_last[read_pointer];
    end
  end

  // Gate each half of each entry on its own, at most 64 flops a gate
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable_q[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[entry])
    );

    clock_gate u_entry_high_gate (
      .clk        (clk),
      .enable     (entry_enable_q[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_high_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      if (sum_valid_odd && write_pointer == entry) begin
        entry_data[entry][63:0] <= new_data[63:0];
      end
    end

    always_ff @(posedge entry_high_clock[entry]) begin
      if (sum_valid_odd && write_pointer == entry) begin
        entry_data[entry][127:64] <= new_data[127:64];
      end
    end
  end

  // Drive the port from the entry at the read pointer
  assign m_axis_tdata = entry_data[read_pointer];
  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast = entry_last[read_pointer];
  assign m_axis_tuser = entry_pass2[read_pointer] ? KIND_PASS2_RESULT : KIND_PASS1_RESULT;
  assign beat_sent = take;

endmodule

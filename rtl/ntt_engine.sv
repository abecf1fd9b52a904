// NTT engine

module ntt_engine
  import nfu_pkg::*;
#(
  parameter int BUTTERFLY_LANES = 2
) (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic [4:0] k,
  input logic restart,
  input logic tw_write,
  input logic [6:0] tw_address,
  input logic [63:0] tw_data,
  input logic load_valid,
  output logic load_ready,
  input logic [31:0] load_data,
  output logic drain_valid,
  input logic drain_ready,
  output logic [63:0] drain_data,
  output logic drain_last,
  output logic idle
);

  localparam int START_SPACING = 1024 / BUTTERFLY_LANES;
  localparam int FIFO_DEPTH = 3;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Advance a lane pointer in row order
  function automatic logic next_lane(logic lane);
    return BUTTERFLY_LANES > 1 ? !lane : 1'b0;
  endfunction

  logic [BUTTERFLY_LANES-1:0] lane_start_enable;
  logic [BUTTERFLY_LANES-1:0] lane_start;
  logic [BUTTERFLY_LANES-1:0] lane_twiddle_read;
  logic [BUTTERFLY_LANES-1:0][6:0] lane_twiddle_address;
  logic [BUTTERFLY_LANES-1:0] lane_load_free;
  logic [BUTTERFLY_LANES-1:0] lane_load_write;
  logic [BUTTERFLY_LANES-1:0] lane_drain_full;
  logic [BUTTERFLY_LANES-1:0] lane_drain_read;
  logic [BUTTERFLY_LANES-1:0][63:0] lane_drain_data;
  logic [BUTTERFLY_LANES-1:0] lane_busy;

  // Share the twiddle memory, lane 0 on even slots and lane 1 on odd ones
  logic slot;
  logic twiddle_request;
  logic [6:0] twiddle_request_address;
  logic [63:0] twiddle_data;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  always_comb begin
    twiddle_request = 1'b0;
    twiddle_request_address = lane_twiddle_address[0];
    for (int lane = 0; lane < BUTTERFLY_LANES; lane++) begin
      if (slot == 1'(lane) && lane_twiddle_read[lane]) begin
        twiddle_request = 1'b1;
        twiddle_request_address = lane_twiddle_address[lane];
      end
    end
  end

  sram_sp_128x64 u_twiddle (
    .clk(clk),
    .scan_en(scan_en),
    .enable(tw_write || twiddle_request),
    .write(tw_write),
    .address(tw_write ? tw_address : twiddle_request_address),
    .write_data(tw_data),
    .read_data(twiddle_data)
  );

  // Start lanes in row order, spaced and on an odd slot so that every
  // transform reads its first pair on an even slot
  logic start_lane;
  logic [10:0] since_start;

  always_ff @(posedge clk) begin
    if (rst_q || restart) begin
      start_lane <= 1'b0;
      since_start <= 11'(START_SPACING);
    end else if (|lane_start) begin
      start_lane <= next_lane(start_lane);
      since_start <= 11'd1;
    end else if (since_start < 11'(START_SPACING)) begin
      since_start <= since_start + 11'd1;
    end
  end

  for (genvar lane = 0; lane < BUTTERFLY_LANES; lane++) begin : g_start
    assign lane_start_enable[lane] = !rst_q && start_lane == 1'(lane) && slot
        && since_start >= 11'(START_SPACING);
  end

  // Pack coefficients in pairs and write them to the loading lane
  logic load_lane;
  logic [7:0] load_count;
  logic load_accept;
  logic word_valid;
  logic word_lane;
  logic [6:0] word_address;
  logic word_last;
  logic [31:0] low_coefficient;
  logic [63:0] word_data;
  logic load_clk;
  logic word_clk;

  assign load_accept = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (rst_q || restart) begin
      load_lane <= 1'b0;
      load_count <= '0;
      load_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= load_accept && load_count[0];
      if (load_accept) begin
        load_count <= load_count + 8'd1;
      end
      if (load_accept && load_count == 8'd255) begin
        load_lane <= next_lane(load_lane);
        load_ready <= 1'b0;
      end else if (!load_ready && !word_valid && lane_load_free[load_lane]) begin
        load_ready <= 1'b1;
      end
    end
  end

  clock_gate u_gate_load (.clk(clk), .enable(load_accept), .test_enable(scan_en), .gated_clk(load_clk));
  clock_gate u_gate_word (.clk(clk), .enable(load_accept), .test_enable(scan_en), .gated_clk(word_clk));

  always_ff @(posedge load_clk) begin
    if (load_accept) begin
      if (!load_count[0]) begin
        low_coefficient <= load_data;
      end
      word_lane <= load_lane;
      word_address <= load_count[7:1];
      word_last <= load_count == 8'd255;
    end
  end

  always_ff @(posedge word_clk) begin
    if (load_accept && load_count[0]) begin
      word_data <= {load_data, low_coefficient};
    end
  end

  for (genvar lane = 0; lane < BUTTERFLY_LANES; lane++) begin : g_load
    assign lane_load_write[lane] = word_valid && word_lane == 1'(lane);
  end

  // Drain finished rows in row order through a short FIFO. Reads are issued
  // on registered occupancy only, so drain_ready reaches no memory pin.
  logic drain_lane;
  logic [6:0] drain_word;
  logic drain_issue;
  logic drain_issue_last;
  logic in_flight;
  logic in_flight_lane;
  logic in_flight_last;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic fifo_enable;
  logic fifo_pop;
  logic [1:0] fifo_push_index;

  assign drain_issue = !rst_q && lane_drain_full[drain_lane] && {1'b0, fifo_count} + {2'b0, in_flight} < 3'(FIFO_DEPTH);
  assign drain_issue_last = drain_word == 7'd127;
  assign fifo_pop = drain_valid && drain_ready;
  assign fifo_count_next = fifo_count + {1'b0, in_flight} - {1'b0, fifo_pop};
  assign fifo_push_index = fifo_count - {1'b0, fifo_pop};

  for (genvar lane = 0; lane < BUTTERFLY_LANES; lane++) begin : g_drain
    assign lane_drain_read[lane] = drain_issue && drain_lane == 1'(lane);
  end

  always_ff @(posedge clk) begin
    if (rst_q || restart) begin
      drain_lane <= 1'b0;
      drain_word <= '0;
      in_flight <= 1'b0;
      fifo_count <= '0;
      drain_valid <= 1'b0;
      fifo_enable <= 1'b0;
    end else begin
      if (drain_issue) begin
        drain_word <= drain_word + 7'd1;
        if (drain_issue_last) begin
          drain_lane <= next_lane(drain_lane);
        end
      end
      in_flight <= drain_issue;
      fifo_count <= fifo_count_next;
      drain_valid <= fifo_count_next != 2'd0;
      fifo_enable <= drain_issue || fifo_count_next != 2'd0;
    end
    in_flight_lane <= drain_lane;
    in_flight_last <= drain_issue_last;
    if (fifo_pop) begin
      fifo_last <= {1'b0, fifo_last[FIFO_DEPTH-1:1]};
    end
    if (in_flight) begin
      fifo_last[fifo_push_index] <= in_flight_last;
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic [63:0] entry_q;
    logic entry_clk;

    clock_gate u_gate (.clk(clk), .enable(fifo_enable), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      if (in_flight && fifo_push_index == 2'(entry)) begin
        entry_q <= lane_drain_data[in_flight_lane];
      end else if (fifo_pop && entry < FIFO_DEPTH - 1) begin
        entry_q <= fifo_data[(entry+1)%FIFO_DEPTH];
      end
    end

    assign fifo_data[entry] = entry_q;
  end

  assign drain_data = fifo_data[0];
  assign drain_last = fifo_last[0];

  // Place the lanes
  for (genvar lane = 0; lane < BUTTERFLY_LANES; lane++) begin : g_lane
    ntt_lane #(
      .LANE_INDEX(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .k(k),
      .start_enable(lane_start_enable[lane]),
      .start(lane_start[lane]),
      .twiddle_read(lane_twiddle_read[lane]),
      .twiddle_address(lane_twiddle_address[lane]),
      .twiddle_data(twiddle_data),
      .load_free(lane_load_free[lane]),
      .load_write(lane_load_write[lane]),
      .load_address(word_address),
      .load_data(word_data),
      .load_last(word_last),
      .drain_full(lane_drain_full[lane]),
      .drain_read(lane_drain_read[lane]),
      .drain_address(drain_word),
      .drain_last(drain_issue_last),
      .drain_data(lane_drain_data[lane]),
      .busy(lane_busy[lane])
    );
  end

  // Report idle when nothing is held
  assign idle = !(|lane_busy) && load_count == 8'd0 && !word_valid && fifo_count == 2'd0 && !in_flight;

endmodule

// Input stream decoder

module stream_in
  import nfu_pkg::*;
#(
  parameter int BUTTERFLY_LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             run,
  input  logic             engine_idle,
  input  logic             sequencer_idle,
  input  logic             pass2_begin,
  input  logic [127:0]     s_axis_tdata,
  input  logic [2:0]       s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  output logic [4:0]       k,
  output logic [31:0]      modulus,
  output logic [31:0]      lift_constant,
  output logic [8:0][31:0] factor_constants,
  output logic [1:0]       passes,
  output logic [7:0]       first_row,
  output logic             header_accepted,
  output logic             header_start,
  output logic             header_done,
  output logic             table_done,
  output logic             tw_write,
  output logic [6:0]       tw_address,
  output logic [63:0]      tw_data,
  output logic             noise_valid,
  output logic [31:0]      noise_data,
  input  logic             noise_take,
  output logic             cp_valid,
  output logic [63:0]      cp_cipher,
  output logic [63:0]      cp_product,
  input  logic             cp_take,
  output logic             error_kind,
  output logic             error_tlast,
  output logic             error_config
);

  localparam int AHEAD_ROWS = 2 * BUTTERFLY_LANES;

  localparam int ROLE_HEADER0 = 0;
  localparam int ROLE_HEADER1 = 1;
  localparam int ROLE_HEADER2 = 2;
  localparam int ROLE_HEADER3 = 3;
  localparam int ROLE_TABLE = 4;
  localparam int ROLE_NOISE = 5;
  localparam int ROLE_CIPHER = 6;
  localparam int ROLE_PRODUCT = 7;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_TABLE,
    PHASE_HOLD,
    PHASE_PASS2
  } phase_t;

  typedef enum logic [1:0] {
    PAIR_EMPTY,
    PAIR_CIPHER,
    PAIR_HIGH
  } pair_t;

  function automatic logic [31:0] modulus_of(input logic [4:0] shift);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) begin
      value[i] = i == 0 || i >= int'(shift);
    end
    return value;
  endfunction

  function automatic logic [31:0] reduce(input logic [31:0] value, input logic [31:0] divisor);
    logic [32:0] difference;
    difference = {1'b0, value} - {1'b0, divisor};
    return difference[32] ? value : difference[31:0];
  endfunction

  logic rst_push_q;
  logic rst_head_q;

  always_ff @(posedge clk) begin
    rst_push_q <= rst;
    rst_head_q <= rst;
  end

  // Input register stage.
  // Each beat is registered before it is decoded, since the input budget
  // leaves too little of the cycle for the decode and the queue steering.
  // The port is ready only when the queue takes the staged beat in that same
  // cycle, so the stage never holds two beats.
  logic         port_ready;
  logic         accept;
  logic         stage_valid;
  logic         stage_valid_next;
  logic         stage_load;
  logic [127:0] stage_data;
  logic [2:0]   stage_user;
  logic         stage_last;
  logic         stage_clock;
  logic         stage_high_clock;

  assign s_axis_tready = port_ready;
  assign stage_load = port_ready && s_axis_tvalid;
  assign stage_valid_next = port_ready ? s_axis_tvalid : stage_valid && !accept;

  always_ff @(posedge clk) begin
    if (rst_push_q) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_user <= s_axis_tuser;
      stage_last <= s_axis_tlast;
    end
  end

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  clock_gate u_stage_high_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_high_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data[63:0] <= s_axis_tdata[63:0];
  end

  always_ff @(posedge stage_high_clock) begin
    stage_data[127:64] <= s_axis_tdata[127:64];
  end

  // Push side

  typedef struct packed {
    phase_t     phase;
    logic [8:0] noise_rows;
    logic [8:0] pair_rows;
    logic [5:0] beat;
    logic       noise;
    logic       product;
  } schedule_t;

  // Step the schedule by one cycle, with or without an expected beat
  function automatic schedule_t schedule_step(
    input schedule_t  now,
    input logic       pushed,
    input logic       pass2_start,
    input logic       all_idle,
    input logic [8:0] rows
  );
    schedule_t next;
    logic      row_end;
    logic      noise_next;
    next = now;
    row_end = 1'b0;
    case (now.phase)
      PHASE_IDLE: begin
        if (pushed) begin
          next.phase = PHASE_HEADER;
        end
      end
      PHASE_HEADER: begin
        if (pushed && now.beat[1:0] == 2'd3) begin
          next.phase = PHASE_TABLE;
        end
      end
      PHASE_TABLE: begin
        if (pushed && now.beat == 6'd63) begin
          next.phase = PHASE_HOLD;
        end
      end
      PHASE_HOLD: begin
        if (pass2_start) begin
          next.phase = PHASE_PASS2;
          next.noise_rows = '0;
          next.pair_rows = '0;
        end else if (all_idle) begin
          next.phase = PHASE_IDLE;
        end
      end
      default: begin
        if (pushed && now.beat == 6'd63 && (now.noise || now.product)) begin
          row_end = 1'b1;
          if (now.noise) begin
            next.noise_rows = now.noise_rows + 9'd1;
          end else begin
            next.pair_rows = now.pair_rows + 9'd1;
          end
          if (next.pair_rows == rows) begin
            next.phase = PHASE_HOLD;
          end
        end
      end
    endcase

    // Put a noise row next while it is fewer than D rows ahead of the pairs
    noise_next = next.noise_rows < rows
              && next.noise_rows < next.pair_rows + 9'(AHEAD_ROWS);

    if (now.phase == PHASE_HOLD && pass2_start) begin
      next.beat = '0;
      next.noise = 1'b1;
      next.product = 1'b0;
    end else if (pushed) begin
      case (now.phase)
        PHASE_IDLE, PHASE_HEADER: begin
          next.beat = {4'd0, now.beat[1:0] + 2'd1};
        end
        PHASE_TABLE: begin
          next.beat = now.beat + 6'd1;
        end
        default: begin
          if (now.noise || now.product) begin
            next.beat = now.beat + 6'd1;
          end
          if (!now.noise) begin
            next.product = !now.product;
          end
          if (row_end) begin
            next.noise = noise_next;
          end
        end
      endcase
    end
    return next;
  endfunction

  phase_t     phase;
  logic [5:0] push_beat;
  logic       push_noise;
  logic       push_product;
  logic [8:0] noise_rows;
  logic [8:0] pair_rows;
  logic [8:0] row_count;
  logic [2:0] expected_kind;
  logic       expected_last;
  logic [7:0] push_role;
  logic       taken;
  logic       push;
  logic       open_pushed;
  logic       open_held;
  logic       ready_next;
  schedule_t  schedule_now;
  schedule_t  schedule_pushed;
  schedule_t  schedule_held;
  schedule_t  schedule_next;

  assign row_count = 9'd256 - {1'b0, first_row};
  assign taken = stage_valid && accept;
  assign push = taken && stage_user == expected_kind;

  // Decode the beat the schedule expects
  always_comb begin
    expected_kind = KIND_HEADER;
    expected_last = push_beat == 6'd63;
    push_role = '0;
    case (phase)
      PHASE_IDLE, PHASE_HEADER: begin
        expected_last = push_beat[1:0] == 2'd3;
        push_role[{1'b0, push_beat[1:0]}] = 1'b1;
      end
      PHASE_TABLE: begin
        expected_kind = KIND_TWIDDLE;
        push_role[ROLE_TABLE] = 1'b1;
      end
      default: begin
        if (push_noise) begin
          expected_kind = KIND_NOISE;
          push_role[ROLE_NOISE] = 1'b1;
        end else if (push_product) begin
          expected_kind = KIND_PRODUCT;
          push_role[ROLE_PRODUCT] = 1'b1;
        end else begin
          expected_kind = KIND_CIPHERTEXT;
          push_role[ROLE_CIPHER] = 1'b1;
        end
      end
    endcase
  end

  // Work out both outcomes from registers, so that the port only selects one.
  // The input budget leaves too little of the cycle to run the schedule behind TUSER.
  assign schedule_now = '{phase, noise_rows, pair_rows, push_beat, push_noise, push_product};
  assign schedule_pushed = schedule_step(schedule_now, 1'b1, pass2_begin, sequencer_idle, row_count);
  assign schedule_held = schedule_step(schedule_now, 1'b0, pass2_begin, sequencer_idle, row_count);
  assign schedule_next = push ? schedule_pushed : schedule_held;

  // Open the input for the phases that take beats
  function automatic logic phase_open(input phase_t next_phase, input logic start_allowed);
    case (next_phase)
      PHASE_IDLE: return start_allowed;
      PHASE_HOLD: return 1'b0;
      default:    return 1'b1;
    endcase
  endfunction

  assign open_pushed = phase_open(schedule_pushed.phase, sequencer_idle && run && engine_idle);
  assign open_held = phase_open(schedule_held.phase, sequencer_idle && run && engine_idle);

  // Close the port a beat early where the beat still on its way would end
  // the table or the last row, so that no beat is taken while a pass holds
  // the input. A beat of the wrong kind would not end it, but is counted.
  logic      beat_pending;
  logic      pending_closes;
  schedule_t schedule_after;

  assign beat_pending = (stage_valid && !accept) || (s_axis_tvalid && port_ready);
  assign schedule_after = schedule_step(schedule_next, 1'b1, 1'b0, 1'b0, row_count);
  assign pending_closes = schedule_next.phase != PHASE_HOLD && schedule_after.phase == PHASE_HOLD;

  always_ff @(posedge clk) begin
    if (rst_push_q) begin
      phase <= PHASE_IDLE;
      push_beat <= '0;
      push_noise <= 1'b0;
      push_product <= 1'b0;
      noise_rows <= '0;
      pair_rows <= '0;
      accept <= 1'b0;
      port_ready <= 1'b0;
      header_start <= 1'b0;
      error_kind <= 1'b0;
      error_tlast <= 1'b0;
    end else begin
      phase <= schedule_next.phase;
      noise_rows <= schedule_next.noise_rows;
      pair_rows <= schedule_next.pair_rows;
      push_beat <= schedule_next.beat;
      push_noise <= schedule_next.noise;
      push_product <= schedule_next.product;
      accept <= ready_next;
      port_ready <= ready_next && !(beat_pending && pending_closes);
      header_start <= push && phase == PHASE_IDLE;
      error_kind <= taken && !push;
      error_tlast <= push && stage_last != expected_last;
    end
  end

  // Two-entry input queue

  logic [7:0]   head_role;
  logic [7:0]   head_role_next;
  logic [7:0]   spare_role;
  logic [7:0]   spare_role_next;
  logic [127:0] head_data;
  logic [127:0] spare_data;
  logic         head_valid;
  logic         spare_valid;
  logic         pop;
  logic         head_from_spare;
  logic         head_from_push;
  logic         spare_from_push;
  logic [1:0]   head_enable_q;
  logic [1:0]   spare_enable_q;
  logic [1:0]   head_clock;
  logic [1:0]   spare_clock;

  assign head_valid = |head_role;
  assign spare_valid = |spare_role;

  // Route the pushed beat and the spare entry
  assign head_from_spare = pop && spare_valid;
  assign head_from_push = push && (!head_valid || (pop && !spare_valid));
  assign spare_from_push = push && !head_from_push;

  always_comb begin
    if (head_from_spare) begin
      head_role_next = spare_role;
    end else if (head_from_push) begin
      head_role_next = push_role;
    end else if (pop) begin
      head_role_next = '0;
    end else begin
      head_role_next = head_role;
    end

    if (spare_from_push) begin
      spare_role_next = push_role;
    end else if (head_from_spare) begin
      spare_role_next = '0;
    end else begin
      spare_role_next = spare_role;
    end
  end

  // Judge the ready from whether a beat was taken, not from its kind. A
  // discarded beat then closes the input for one cycle at most.
  logic queue_full_pushed;
  logic queue_full_held;

  assign queue_full_pushed = head_valid && (spare_valid || !pop);
  assign queue_full_held = head_valid && spare_valid && !pop;
  assign ready_next = taken ? open_pushed && !queue_full_pushed : open_held && !queue_full_held;

  always_ff @(posedge clk) begin
    if (rst_push_q) begin
      head_role <= '0;
      spare_role <= '0;
      head_enable_q <= '0;
      spare_enable_q <= '0;
    end else begin
      head_role <= head_role_next;
      spare_role <= spare_role_next;
      head_enable_q <= {2{(ready_next && stage_valid_next) || |spare_role_next}};
      spare_enable_q <= {2{ready_next && stage_valid_next}};
    end
  end

  // Gate each half of the two entries on its own, at most 64 flops a gate
  for (genvar half = 0; half < 2; half++) begin : g_half
    clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_enable_q[half]),
      .test_enable(scan_en),
      .gated_clk  (head_clock[half])
    );

    clock_gate u_spare_gate (
      .clk        (clk),
      .enable     (spare_enable_q[half]),
      .test_enable(scan_en),
      .gated_clk  (spare_clock[half])
    );

    always_ff @(posedge head_clock[half]) begin
      if (head_from_spare) begin
        head_data[64*half +: 64] <= spare_data[64*half +: 64];
      end else if (head_from_push) begin
        head_data[64*half +: 64] <= stage_data[64*half +: 64];
      end
    end

    always_ff @(posedge spare_clock[half]) begin
      if (spare_from_push) begin
        spare_data[64*half +: 64] <= stage_data[64*half +: 64];
      end
    end
  end

  // Reduce the four residues of the head beat

  logic [4:0]       reduce_shift;
  logic [31:0]      reduce_modulus;
  logic [3:0][31:0] reduced;

  // Only the first header beat uses the k it carries
  assign reduce_shift = head_data[4:0];
  assign reduce_modulus = head_role[ROLE_HEADER0] ? modulus_of(reduce_shift) : modulus;

  for (genvar word = 0; word < 4; word++) begin : g_reduce
    assign reduced[word] = reduce(head_data[32*word +: 32], reduce_modulus);
  end

  // Check the control word
  logic [4:0] header_shift;
  logic [1:0] header_passes;
  logic [7:0] header_first_row;
  logic       header_refused;

  assign header_shift = head_data[4:0];
  assign header_passes = head_data[9:8];
  assign header_first_row = head_data[23:16];
  assign header_refused = header_shift < 5'd17
                       || header_passes == 2'd0
                       || (header_passes[0] && header_first_row != 8'd0);

  always_ff @(posedge clk) begin
    if (rst_head_q) begin
      k <= 5'd17;
      modulus <= modulus_of(5'd17);
      header_accepted <= 1'b0;
      header_done <= 1'b0;
      error_config <= 1'b0;
    end else begin
      header_done <= head_role[ROLE_HEADER3];
      error_config <= head_role[ROLE_HEADER0] && header_refused;
      if (head_role[ROLE_HEADER0]) begin
        header_accepted <= !header_refused;
        if (!header_refused) begin
          k <= header_shift;
          modulus <= modulus_of(header_shift);
        end
      end
    end
  end

  // Capture the header constants, one beat per gate pair
  logic header0_clock;
  logic header0_high_clock;
  logic header1_clock;
  logic header1_high_clock;
  logic header2_clock;
  logic header2_high_clock;

  clock_gate u_header0_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_HEADER0]),
    .test_enable(scan_en),
    .gated_clk  (header0_clock)
  );

  clock_gate u_header0_high_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_HEADER0]),
    .test_enable(scan_en),
    .gated_clk  (header0_high_clock)
  );

  clock_gate u_header1_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_HEADER1]),
    .test_enable(scan_en),
    .gated_clk  (header1_clock)
  );

  clock_gate u_header1_high_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_HEADER1]),
    .test_enable(scan_en),
    .gated_clk  (header1_high_clock)
  );

  clock_gate u_header2_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_HEADER2]),
    .test_enable(scan_en),
    .gated_clk  (header2_clock)
  );

  clock_gate u_header2_high_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_HEADER2]),
    .test_enable(scan_en),
    .gated_clk  (header2_high_clock)
  );

  always_ff @(posedge header0_clock) begin
    lift_constant <= reduced[1];
    factor_constants[0] <= reduced[2];
  end

  always_ff @(posedge header0_high_clock) begin
    factor_constants[1] <= reduced[3];
    passes <= header_passes;
    first_row <= header_first_row;
  end

  always_ff @(posedge header1_clock) begin
    factor_constants[2] <= reduced[0];
    factor_constants[3] <= reduced[1];
  end

  always_ff @(posedge header1_high_clock) begin
    factor_constants[4] <= reduced[2];
    factor_constants[5] <= reduced[3];
  end

  always_ff @(posedge header2_clock) begin
    factor_constants[6] <= reduced[0];
    factor_constants[7] <= reduced[1];
  end

  always_ff @(posedge header2_high_clock) begin
    factor_constants[8] <= reduced[2];
  end

  // Write two twiddle words per table beat

  logic       table_half;
  logic [5:0] table_beat;
  logic       table_clock;
  logic       table_high_clock;

  always_ff @(posedge clk) begin
    if (rst_head_q) begin
      table_half <= 1'b0;
      table_beat <= '0;
      tw_write <= 1'b0;
      table_done <= 1'b0;
    end else begin
      tw_write <= head_role[ROLE_TABLE] && header_accepted;
      table_done <= head_role[ROLE_TABLE] && table_half && table_beat == 6'd63;
      if (head_role[ROLE_TABLE]) begin
        table_half <= !table_half;
        if (table_half) begin
          table_beat <= table_beat + 6'd1;
        end
      end
    end
  end

  clock_gate u_table_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_TABLE]),
    .test_enable(scan_en),
    .gated_clk  (table_clock)
  );

  clock_gate u_table_high_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_TABLE]),
    .test_enable(scan_en),
    .gated_clk  (table_high_clock)
  );

  always_ff @(posedge table_clock) begin
    tw_address <= {table_beat, table_half};
    tw_data[31:0] <= table_half ? reduced[2] : reduced[0];
  end

  always_ff @(posedge table_high_clock) begin
    tw_data[63:32] <= table_half ? reduced[3] : reduced[1];
  end

  // Hand out noise coefficients one at a time

  logic [1:0] noise_word;
  logic       noise_pop;

  assign noise_valid = head_role[ROLE_NOISE];
  assign noise_data = reduced[noise_word];
  assign noise_pop = noise_take && noise_word == 2'd3;

  always_ff @(posedge clk) begin
    if (rst_head_q) begin
      noise_word <= '0;
    end else if (noise_take) begin
      noise_word <= noise_word + 2'd1;
    end
  end

  // Pair each ciphertext beat with its product beat

  pair_t        pair_state;
  logic [127:0] cipher_hold;
  logic [63:0]  product_high;
  logic         cipher_load;
  logic         product_pop;
  logic         cipher_clock;
  logic         cipher_high_clock;
  logic         product_clock;

  assign cp_valid = (pair_state == PAIR_CIPHER && head_role[ROLE_PRODUCT]) || pair_state == PAIR_HIGH;
  assign cp_cipher = pair_state == PAIR_HIGH ? cipher_hold[127:64] : cipher_hold[63:0];
  assign cp_product = pair_state == PAIR_HIGH ? product_high : {reduced[1], reduced[0]};
  assign cipher_load = head_role[ROLE_CIPHER]
                    && (pair_state == PAIR_EMPTY || (pair_state == PAIR_HIGH && cp_take));
  assign product_pop = head_role[ROLE_PRODUCT] && pair_state == PAIR_CIPHER && cp_take;

  always_ff @(posedge clk) begin
    if (rst_head_q) begin
      pair_state <= PAIR_EMPTY;
    end else begin
      case (pair_state)
        PAIR_EMPTY: begin
          if (cipher_load) begin
            pair_state <= PAIR_CIPHER;
          end
        end
        PAIR_CIPHER: begin
          if (product_pop) begin
            pair_state <= PAIR_HIGH;
          end
        end
        default: begin
          if (cp_take) begin
            pair_state <= pair_t'(cipher_load ? PAIR_CIPHER : PAIR_EMPTY);
          end
        end
      endcase
    end
  end

  clock_gate u_cipher_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_CIPHER]),
    .test_enable(scan_en),
    .gated_clk  (cipher_clock)
  );

  clock_gate u_cipher_high_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_CIPHER]),
    .test_enable(scan_en),
    .gated_clk  (cipher_high_clock)
  );

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (head_role[ROLE_PRODUCT]),
    .test_enable(scan_en),
    .gated_clk  (product_clock)
  );

  always_ff @(posedge cipher_clock) begin
    if (cipher_load) begin
      cipher_hold[63:0] <= {reduced[1], reduced[0]};
    end
  end

  always_ff @(posedge cipher_high_clock) begin
    if (cipher_load) begin
      cipher_hold[127:64] <= {reduced[3], reduced[2]};
    end
  end

  always_ff @(posedge product_clock) begin
    if (product_pop) begin
      product_high <= {reduced[3], reduced[2]};
    end
  end

  // Release the head once its last use is done
  assign pop = |head_role[ROLE_HEADER3:ROLE_HEADER0]
            || (head_role[ROLE_TABLE] && table_half)
            || (head_role[ROLE_NOISE] && noise_pop)
            || cipher_load
            || product_pop;

endmodule

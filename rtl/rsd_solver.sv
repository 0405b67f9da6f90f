// Key-equation solver: joint and per-interleave Berlekamp-Massey, root counts, evaluators and handoff.
module rsd_solver
  import rsd_gf_pkg::*;
#(
  parameter int GF_MULTS = 16
) (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,
  input  logic          snap_valid,
  input  logic [1023:0] snap_syn,
  input  logic          set_free,
  output logic          ho_valid,
  output logic [4:0]    ho_index,
  output logic [63:0]   ho_data,
  output logic          ho_last,
  output logic          ho_uncorrectable,
  output logic          res_valid,
  output logic [31:0]   res_counts,
  output logic          res_fallback,
  output logic          res_uncorrectable,
  output logic [10:0]   res_cycles,
  output logic          busy
);

  // Lambda_0 is always 1, so 14 multipliers carry every product of the
  // pool. From 30 on, the scaled copy of the old locator gets 14 more and
  // runs in the cycle after the update, so a length change costs 2 cycles
  // instead of 3.
  localparam bit OWN_SCALERS = (GF_MULTS >= 30);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    LOAD_LAST,
    STEP,
    UPDATE,
    SCALE,
    ROOTS,
    EVALUATE,
    WAIT,
    HANDOFF
  } state_t;

  // CONTROL REGISTERS
  state_t      state_q;
  logic        fallback_q;           // per-interleave recursions in use
  logic [3:0]  n_q;                  // syndrome position, or evaluator term k
  logic [2:0]  lane_q;               // interleave
  logic [6:0]  tick_q;               // root count cycle, or handoff word
  logic [4:0]  length_q;
  logic        overflow_q;
  logic [7:0]  fresh_q;              // auxiliary still (1, -1, 0)
  logic        pending_q;            // scaled copy due this cycle
  logic [2:0]  step_lane_q;
  logic [3:0]  step_n_q;
  logic        step_last_q;
  logic        grow_q;
  logic        overflow_cand_q;
  logic [4:0]  length_cand_q;
  logic [3:0]  root_count_q;
  logic [4:0]  lane_length_q [8];
  logic [7:0]  lane_overflow_q;
  logic [7:0]  lane_ready_q;         // fallback locator final
  logic [7:0]  lane_ok_q;
  logic [1:0]  unit_round_q [4];
  logic [4:0]  aux_position_q [8];   // m + 1
  logic [4:0]  aux_length_q [8];
  logic [10:0] cycles_q;
  logic        busy_q;

  // Operand selects of the multiplier pool, decoded from the next state so
  // that the discrepancy path starts at a register.
  logic [14:1] a_locator_q;
  logic [14:1] a_previous_q;
  logic        a_scalar_q;
  logic        b_offset_q;
  logic        b_previous_q;

  // DATAPATH REGISTERS
  // No reset: each is written before the solve reads it. The wide banks run
  // on gated clocks, so a bank holds without a feedback path.
  logic [14:1][7:0] locator_q;       // Lambda_1..14, Lambda_0 is 1
  logic [14:1][7:0] previous_q;      // shifted auxiliary, old locator or fallback locator
  logic [14:0][7:0] aux_q [8];       // scaled auxiliaries, then fallback locators in bytes 1..8
  logic [7:0]       scalar_q;        // discrepancy, then its inverse after a length change

  logic snap_accept;
  logic last_step;

  assign snap_accept = (state_q == IDLE) && snap_valid;
  assign last_step = (n_q == 4'd15) && (lane_q == 3'd7);

  // WINDOWS
  logic         window_ring;
  logic         window_rotate_head;
  logic         window_evaluate;
  logic         window_insert;
  logic [3:0]   tap_position;
  logic [127:0] head_flat;
  logic [63:0]  tap;
  logic [15:0][7:0] head;
  logic [7:0]   sum;

  // The fallback root count phase rings the windows 80 times, which turns
  // every interleave ten positions on for the 8-term evaluators.
  always_comb begin
    window_ring = ((state_q == STEP) && (!fallback_q || (n_q == 4'd15)))
                  || ((state_q == EVALUATE) && (n_q == 4'd0))
                  || ((state_q == ROOTS) && fallback_q && (tick_q < 7'd80));
    window_rotate_head = (state_q == STEP) && fallback_q && (n_q != 4'd15);
    window_evaluate = (state_q == EVALUATE) && (n_q != 4'd0);
    window_insert = fallback_q && (n_q == 4'd7);
  end

  rsd_solver_window u_window (
    .clk            (clk),
    .test_enable    (test_enable),
    .load           (snap_accept),
    .ring           (window_ring),
    .rotate_head    (window_rotate_head),
    .evaluate       (window_evaluate),
    .insert_locator (window_insert),
    .syndromes      (snap_syn),
    .omega          (sum),
    .locator        (previous_q[8:1]),
    .tap_position   (tap_position),
    .head           (head_flat),
    .tap            (tap)
  );

  assign head = head_flat;

  // MULTIPLIER POOL
  logic [14:1][7:0] operand_a;
  logic [14:1][7:0] operand_b;
  logic [14:1][7:0] product;

  always_comb begin
    for (int i = 1; i < 15; i++) begin
      operand_a[i] = ({8{a_locator_q[i]}} & locator_q[i])
                     | ({8{a_previous_q[i]}} & previous_q[i])
                     | ({8{a_scalar_q}} & scalar_q);
      if (b_previous_q) begin
        operand_b[i] = previous_q[i];
      end else if (b_offset_q) begin
        operand_b[i] = head[(i + 3) % 16];
      end else begin
        operand_b[i] = head[i];
      end
      product[i] = gf_mul(operand_a[i], operand_b[i]);
    end
  end

  // DISCREPANCY AND EVALUATOR SUM
  always_comb begin
    sum = b_offset_q ? head[3] : head[0];
    for (int i = 1; i < 15; i++) begin
      sum = sum ^ product[i];
    end
  end

  // SCALED COPY
  logic [14:1][7:0] scaled;

  if (OWN_SCALERS) begin : g_own_scalers
    always_comb begin
      for (int i = 1; i < 15; i++) begin
        scaled[i] = gf_mul(scalar_q, previous_q[i]);
      end
    end
  end else begin : g_shared_scalers
    assign scaled = product;
  end

  // AUXILIARY READ AND SHIFT
  logic [14:0][7:0] aux_read;
  logic [14:0][7:0] shift_source;
  logic [14:0][7:0] shifted;
  logic [14:0]      source_spill;
  logic             fresh_now;
  logic             bypass;
  logic [4:0]       shift;
  logic [5:0]       length_cand;
  logic [4:0]       length_now;
  logic             overflow_cand;
  logic             skip;
  logic             grow;

  // The evaluators read the next interleave's locator.
  assign aux_read = aux_q[(state_q == EVALUATE) ? lane_q + 3'd1 : lane_q];
  assign fresh_now = fresh_q[lane_q] || (fallback_q && (n_q == 4'd0));
  // A fallback step right after a length change reads its own auxiliary
  // while the scalers are still writing it.
  assign bypass = OWN_SCALERS && pending_q && (step_lane_q == lane_q) && !fresh_now;
  assign length_now = (fallback_q && (n_q == 4'd0)) ? 5'd0 : length_q;

  always_comb begin
    if (fresh_now) begin
      shift_source = 120'h1;
      shift = 5'({1'b0, n_q}) + 5'd1;
      length_cand = 6'(shift);
    end else begin
      shift_source = aux_read;
      if (bypass) begin
        shift_source[0] = scalar_q;
        shift_source[14:1] = scaled;
      end
      shift = 5'({1'b0, n_q}) + 5'd1 - aux_position_q[lane_q];
      length_cand = 6'(aux_length_q[lane_q]) + 6'(shift);
    end
  end

  assign shifted = shift_source << (8 * shift);

  // Terms pushed past x^14 are dropped and flag an overflow.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      source_spill[i] = (shift_source[i] != 8'h00) && ((i + 32'(shift)) >= 15);
    end
  end

  assign overflow_cand = |source_spill;
  assign skip = {1'b0, n_q} < length_now;
  assign grow = length_cand > 6'(length_now);

  // JOINT ROOT COUNT
  // The joint locator steps in place and is given back in the last cycle.
  logic [111:0] joint_next;
  logic [1:0]   joint_roots;
  logic         roots_last;
  logic [3:0]   root_count_next;

  assign roots_last = (tick_q == 7'd127);

  rsd_solver_roots #(
    .TERMS   (14),
    .RESTORE (1'b1)
  ) u_joint_roots (
    .terms      (locator_q),
    .last       (roots_last),
    .terms_next (joint_next),
    .roots      (joint_roots)
  );

  assign root_count_next = ((tick_q == 7'd0) ? 4'd0 : root_count_q) + 4'(joint_roots);

  // NEXT LOCATOR, LENGTH AND OVERFLOW
  logic [14:1][7:0] locator_next;
  logic [4:0]       length_next;
  logic             overflow_next;
  logic             fallback_reset;

  assign fallback_reset = (state_q == STEP) && fallback_q && (n_q == 4'd0);

  always_comb begin
    locator_next = locator_q;
    length_next = length_q;
    overflow_next = overflow_q;
    if (snap_accept || fallback_reset) begin
      locator_next = '0;
      length_next = 5'd0;
      overflow_next = 1'b0;
    end else if (state_q == UPDATE) begin
      for (int i = 1; i < 15; i++) begin
        locator_next[i] = locator_q[i] ^ product[i];
      end
      overflow_next = overflow_q || overflow_cand_q;
      if (grow_q) begin
        length_next = length_cand_q;
      end
    end
  end

  // Each cycle of position 15 of a fallback recursion copies the locator
  // it is about to hold, so the last cycle of that step leaves the final one.
  logic       copy;
  logic [2:0] copy_lane;
  logic       scale_write;

  assign copy = fallback_q && (((state_q == STEP) && (n_q == 4'd15))
                               || (((state_q == UPDATE) || (state_q == SCALE)) && (step_n_q == 4'd15)));
  assign copy_lane = (state_q == STEP) ? lane_q : step_lane_q;
  assign scale_write = pending_q || (!OWN_SCALERS && (state_q == SCALE)
                                     && !(fallback_q && (step_n_q == 4'd15)));

  // STEP END
  logic step_done;
  logic recursion_done;
  logic joint_fails;
  logic fallback_start;
  logic lane_end;

  always_comb begin
    case (state_q)
      STEP:    step_done = skip || (sum == 8'h00);
      UPDATE:  step_done = !grow_q || OWN_SCALERS;
      SCALE:   step_done = 1'b1;
      default: step_done = 1'b0;
    endcase
  end

  assign recursion_done = step_done && ((state_q == STEP) ? last_step : step_last_q);
  assign joint_fails = overflow_next || (length_next > 5'd14);
  assign fallback_start = (recursion_done && !fallback_q && joint_fails)
                          || ((state_q == ROOTS) && !fallback_q && roots_last && (root_count_next != length_q[3:0]));
  assign lane_end = copy && step_done;

  // NEXT STATE
  state_t     state_d;
  logic       fallback_d;
  logic [3:0] n_d;
  logic [2:0] lane_d;
  logic [6:0] tick_d;
  logic       handoff_load;
  logic       handoff_end;

  always_comb begin
    state_d = state_q;
    fallback_d = fallback_q;
    n_d = n_q;
    lane_d = lane_q;
    tick_d = tick_q;
    case (state_q)
      IDLE: begin
        if (snap_accept) begin
          state_d = LOAD;
          fallback_d = 1'b0;
          n_d = 4'd0;
          lane_d = 3'd0;
        end
      end

      LOAD: begin
        state_d = LOAD_LAST;
      end

      LOAD_LAST: begin
        state_d = STEP;
      end

      STEP, UPDATE, SCALE: begin
        tick_d = 7'd0;
        if (state_q == STEP) begin
          if (fallback_q) begin
            n_d = n_q + 4'd1;
            if (n_q == 4'd15) begin
              lane_d = lane_q + 3'd1;
            end
          end else begin
            lane_d = lane_q + 3'd1;
            if (lane_q == 3'd7) begin
              n_d = n_q + 4'd1;
            end
          end
        end
        if (fallback_start) begin
          state_d = STEP;
          fallback_d = 1'b1;
        end else if (recursion_done) begin
          state_d = ROOTS;
        end else if (step_done) begin
          state_d = STEP;
        end else if (state_q == STEP) begin
          state_d = UPDATE;
        end else begin
          state_d = SCALE;
        end
      end

      ROOTS: begin
        tick_d = tick_q + 7'd1;
        if (roots_last) begin
          if (fallback_start) begin
            state_d = STEP;
            fallback_d = 1'b1;
          end else begin
            state_d = EVALUATE;
            n_d = fallback_q ? 4'd7 : 4'd13;
          end
        end
      end

      EVALUATE: begin
        if (n_q == 4'd0) begin
          lane_d = lane_q + 3'd1;
          n_d = fallback_q ? 4'd7 : 4'd13;
          if (lane_q == 3'd7) begin
            state_d = set_free ? HANDOFF : WAIT;
            tick_d = 7'd1;
          end
        end else begin
          n_d = n_q - 4'd1;
        end
      end

      WAIT: begin
        if (set_free) begin
          state_d = HANDOFF;
        end
      end

      HANDOFF: begin
        tick_d = tick_q + 7'd1;
        if (handoff_end) begin
          state_d = IDLE;
        end
      end

      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // STATE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      fallback_q <= 1'b0;
      n_q <= 4'd0;
      lane_q <= 3'd0;
      tick_q <= 7'd0;
      a_locator_q <= '0;
      a_previous_q <= '0;
      a_scalar_q <= 1'b0;
      b_offset_q <= 1'b0;
      b_previous_q <= 1'b0;
    end else begin
      state_q <= state_d;
      fallback_q <= fallback_d;
      n_q <= n_d;
      lane_q <= lane_d;
      tick_q <= tick_d;
      for (int i = 1; i < 15; i++) begin
        a_locator_q[i] <= ((state_d == STEP) || ((state_d == EVALUATE) && !fallback_d)) && (i <= 32'(n_d));
        a_previous_q[i] <= (state_d == EVALUATE) && fallback_d && (i <= 32'(n_d));
      end
      a_scalar_q <= (state_d == UPDATE) || (state_d == SCALE);
      b_offset_q <= (state_d == EVALUATE);
      b_previous_q <= (state_d == UPDATE) || (state_d == SCALE);
    end
  end

  // RECURSION REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      length_q <= 5'd0;
      overflow_q <= 1'b0;
      fresh_q <= '1;
      pending_q <= 1'b0;
      step_lane_q <= 3'd0;
      step_n_q <= 4'd0;
      step_last_q <= 1'b0;
      grow_q <= 1'b0;
      overflow_cand_q <= 1'b0;
      length_cand_q <= 5'd0;
      for (int b = 0; b < 8; b++) begin
        aux_position_q[b] <= 5'd0;
        aux_length_q[b] <= 5'd0;
      end
    end else begin
      length_q <= length_next;
      overflow_q <= overflow_next;
      pending_q <= OWN_SCALERS && (state_q == UPDATE) && grow_q && !(fallback_q && (step_n_q == 4'd15));

      if (snap_accept) begin
        fresh_q <= '1;
      end else if (fallback_reset) begin
        fresh_q[lane_q] <= 1'b1;
      end else if ((state_q == UPDATE) && grow_q) begin
        fresh_q[step_lane_q] <= 1'b0;
      end

      if (state_q == STEP) begin
        step_lane_q <= lane_q;
        step_n_q <= n_q;
        step_last_q <= last_step;
        grow_q <= grow;
        overflow_cand_q <= overflow_cand;
        length_cand_q <= length_cand[4:0];
      end

      if ((state_q == UPDATE) && grow_q) begin
        aux_position_q[step_lane_q] <= {1'b0, step_n_q} + 5'd1;
        aux_length_q[step_lane_q] <= length_q;
      end
    end
  end

  // LOCATOR BANK
  logic             locator_clk;
  logic [14:1][7:0] locator_d;

  always_comb begin
    if (snap_accept || fallback_reset) begin
      locator_d = '0;
    end else if (state_q == UPDATE) begin
      locator_d = locator_next;
    end else begin
      locator_d = joint_next;
    end
  end

  rsd_clock_gate u_locator_gate (
    .clk         (clk),
    .enable      (snap_accept || fallback_reset || (state_q == UPDATE) || ((state_q == ROOTS) && !fallback_q)),
    .test_enable (test_enable),
    .gated_clk   (locator_clk)
  );

  always_ff @(posedge locator_clk) begin
    locator_q <= locator_d;
  end

  // OPERAND BANK
  // Besides the shifted auxiliary and the old locator it takes the next
  // fallback locator for the evaluators: slot 0 in the last root count
  // cycle, slot l+1 in the last cycle of interleave l.
  logic             previous_load;
  logic             previous_clk;
  logic [14:1][7:0] previous_d;

  assign previous_load = fallback_q && (((state_q == ROOTS) && roots_last) || ((state_q == EVALUATE) && (n_q == 4'd0)));

  always_comb begin
    if (state_q == STEP) begin
      previous_d = shifted[14:1];
    end else if (state_q == UPDATE) begin
      previous_d = locator_q;
    end else begin
      previous_d = aux_read[14:1];
    end
  end

  rsd_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      ((state_q == STEP) || ((state_q == UPDATE) && grow_q) || previous_load),
    .test_enable (test_enable),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= previous_d;
  end

  always_ff @(posedge clk) begin
    if (state_q == STEP) begin
      scalar_q <= sum;
    end else if ((state_q == UPDATE) && grow_q) begin
      scalar_q <= gf_inv(scalar_q);
    end
  end

  // AUXILIARY SLOTS
  // A copy writes bytes 1..8 and leaves the other bytes with whatever the
  // bus carries: that interleave's auxiliary is not read again.
  logic [14:0][7:0] aux_bus;

  always_comb begin
    aux_bus[0] = scalar_q;
    aux_bus[14:1] = scaled;
    if (copy) begin
      aux_bus[8:1] = locator_next[8:1];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_slot
    logic             slot_clk;
    logic [14:0][7:0] slot_q;

    rsd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((scale_write && (step_lane_q == 3'(b))) || (copy && (copy_lane == 3'(b)))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= aux_bus;
    end

    assign aux_q[b] = slot_q;
  end

  // FALLBACK ROOT COUNT UNITS
  // Unit u counts interleave u and then u+4, each once its recursion has
  // ended, and a count takes 131 cycles from that end to lane_ok_q.
  // Interleave u ends at least 64 cycles before the fallback recursion, so
  // the last result is in at most 196 cycles after the recursion, ahead of
  // the handoff's last load 219 cycles after it.
  logic [3:0] unit_start;
  logic [3:0] unit_busy;
  logic [3:0] unit_done;
  logic [3:0] unit_count [4];
  logic       units_finished;

  function automatic logic lane_check(input int lane, input logic [3:0] count);
    return !lane_overflow_q[lane] && (lane_length_q[lane] <= 5'd8) && ({1'b0, count} == lane_length_q[lane]);
  endfunction

  for (genvar u = 0; u < 4; u++) begin : g_unit
    assign unit_start[u] = !unit_busy[u] && (((unit_round_q[u] == 2'd0) && lane_ready_q[u])
                                             || ((unit_round_q[u] == 2'd1) && lane_ready_q[u + 4]));

    rsd_solver_unit u_unit (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (test_enable),
      .start       (unit_start[u]),
      .locator     ((unit_round_q[u] == 2'd0) ? aux_q[u][8:1] : aux_q[u + 4][8:1]),
      .busy        (unit_busy[u]),
      .done        (unit_done[u]),
      .count       (unit_count[u])
    );
  end

  assign units_finished = (unit_round_q[0] == 2'd2) && (unit_round_q[1] == 2'd2)
                          && (unit_round_q[2] == 2'd2) && (unit_round_q[3] == 2'd2) && !(|unit_busy);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      root_count_q <= 4'd0;
      lane_overflow_q <= 8'd0;
      lane_ready_q <= 8'd0;
      lane_ok_q <= 8'd0;
      for (int b = 0; b < 8; b++) begin
        lane_length_q[b] <= 5'd0;
      end
      for (int u = 0; u < 4; u++) begin
        unit_round_q[u] <= 2'd0;
      end
    end else begin
      if ((state_q == ROOTS) && !fallback_q) begin
        root_count_q <= root_count_next;
      end

      for (int b = 0; b < 8; b++) begin
        if (copy && (copy_lane == 3'(b))) begin
          lane_length_q[b] <= length_next;
          lane_overflow_q[b] <= overflow_next;
        end
      end

      if (snap_accept) begin
        lane_ready_q <= 8'd0;
      end else if (lane_end) begin
        lane_ready_q[copy_lane] <= 1'b1;
      end

      // The round moves on at the start, so round 2 at the end means the
      // upper interleave.
      for (int u = 0; u < 4; u++) begin
        if (snap_accept) begin
          unit_round_q[u] <= 2'd0;
        end else if (unit_start[u]) begin
          unit_round_q[u] <= unit_round_q[u] + 2'd1;
        end
        if (unit_done[u]) begin
          lane_ok_q[u + 4 * int'(unit_round_q[u] == 2'd2)] <= lane_check(u + 4 * int'(unit_round_q[u] == 2'd2),
                                                                       unit_count[u]);
        end
      end
    end
  end

  // HANDOFF WORD
  // After the evaluators block l holds Omega_l,k at position 4 - k and, in
  // fallback, Lambda_l,j at position 4 + j. Word 0 is loaded while the last
  // ring move is still under way, so in fallback it comes from the slots.
  logic [4:0]  word_index;
  logic [63:0] word;

  assign handoff_load = ((state_q == EVALUATE) && (n_q == 4'd0) && (lane_q == 3'd7) && set_free)
                        || ((state_q == WAIT) && set_free)
                        || (state_q == HANDOFF);
  assign word_index = (state_q == HANDOFF) ? tick_q[4:0] : 5'd0;
  assign handoff_end = (state_q == HANDOFF) && (tick_q == 7'd27);
  assign tap_position = (word_index < 5'd14) ? 4'(word_index + 5'd5) : 4'(5'd18 - word_index);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if ((word_index < 5'd14) && !fallback_q) begin
        word[8 * b +: 8] = locator_q[word_index + 5'd1];
      end else if (word_index == 5'd0) begin
        word[8 * b +: 8] = aux_q[b][1];
      end else if (fallback_q && (((word_index >= 5'd8) && (word_index < 5'd14)) || (word_index >= 5'd22))) begin
        word[8 * b +: 8] = 8'h00;
      end else begin
        word[8 * b +: 8] = tap[8 * b +: 8];
      end
    end
  end

  // RESULTS
  logic [31:0] counts;
  logic        uncorrectable;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (!fallback_q) begin
        counts[4 * b +: 4] = length_q[3:0];
      end else if (lane_ok_q[b]) begin
        counts[4 * b +: 4] = lane_length_q[b][3:0];
      end else begin
        counts[4 * b +: 4] = 4'd15;
      end
    end
  end

  assign uncorrectable = fallback_q && !(&lane_ok_q);

  // OUTPUTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ho_valid <= 1'b0;
      ho_index <= 5'd0;
      ho_data <= 64'd0;
      ho_last <= 1'b0;
      ho_uncorrectable <= 1'b0;
      res_valid <= 1'b0;
      res_counts <= 32'd0;
      res_fallback <= 1'b0;
      res_uncorrectable <= 1'b0;
      res_cycles <= 11'd0;
      cycles_q <= 11'd0;
      busy_q <= 1'b0;
    end else begin
      ho_valid <= handoff_load;
      ho_last <= handoff_end;
      ho_uncorrectable <= handoff_end && uncorrectable;
      res_valid <= handoff_end;
      if (handoff_load) begin
        ho_index <= word_index;
        ho_data <= word;
      end
      if (handoff_end) begin
        res_counts <= counts;
        res_fallback <= fallback_q;
        res_uncorrectable <= uncorrectable;
        res_cycles <= (cycles_q == 11'h7FF) ? cycles_q : cycles_q + 11'd1;
      end

      if (snap_accept) begin
        cycles_q <= 11'd1;
      end else if (busy_q && (cycles_q != 11'h7FF)) begin
        cycles_q <= cycles_q + 11'd1;
      end

      if (snap_accept) begin
        busy_q <= 1'b1;
      end else if (ho_last) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;

endmodule

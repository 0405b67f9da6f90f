// Chien search and error values over two coefficient sets, one column per step.
module rsd_chien
  import rsd_gf_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        ho_valid,
  input  logic [4:0]  ho_index,
  input  logic [63:0] ho_data,
  input  logic        ho_last,
  input  logic        ho_uncorrectable,
  output logic        set_free,
  output logic        ch_ready,
  input  logic        ch_start,
  input  logic        ch_step,
  output logic        ch_err_valid,
  output logic [63:0] ch_err,
  output logic        ch_uncorrectable
);

  localparam int CHIEN_LATENCY = 7;   // ch_step to ch_err_valid, in cycles
  localparam int LOW_TERMS = 8;       // Lambda_1..8, one per interleave
  localparam int HIGH_TERMS = 6;      // Lambda_9..14, one shared copy
  localparam int OMEGA_TERMS = 14;
  localparam int LANES = 2;
  localparam int ISSUES = 4;          // interleaves per lane and column
  localparam int SHIFT = 6;           // terms are kept divided by x^SHIFT

  // SET HANDSHAKE
  // ch_start may come with the ch_step of column 0, but no sooner than four
  // cycles after the previous ch_step, because the lanes read the active set
  // until then.
  logic ready_uncorrectable;
  logic ready_next;

  assign ready_next = (ch_ready && !ch_start) || (ho_valid && ho_last);
  assign set_free = !ch_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ch_ready <= 1'b0;
      ready_uncorrectable <= 1'b0;
      ch_uncorrectable <= 1'b0;
    end else begin
      ch_ready <= ready_next;
      if (ho_valid && ho_last) begin
        ready_uncorrectable <= ho_uncorrectable;
      end
      if (ch_start) begin
        ch_uncorrectable <= ready_uncorrectable;
      end
    end
  end

  // COLUMN SCHEDULE
  // step_delay[m] is high m + 1 cycles after ch_step. In cycle k + 1 lane n
  // steps interleave 4n + k, writes the stepped terms back and evaluates
  // them. Its value reaches ch_err three cycles later.
  logic [CHIEN_LATENCY-2:0] step_delay;
  logic [1:0]               issue_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_delay <= '0;
      issue_index <= '0;
      ch_err_valid <= 1'b0;
    end else begin
      step_delay <= {step_delay[CHIEN_LATENCY-3:0], ch_step};
      issue_index <= ch_step ? 2'd0 : issue_index + 2'd1;
      ch_err_valid <= step_delay[CHIEN_LATENCY-2];
    end
  end

  // CLOCKS
  logic [ISSUES-1:0] slot_clk;
  logic              load_clk;
  logic              shared_clk;
  logic              stage_a_clk;
  logic              stage_b_clk;
  logic              err_clk;

  for (genvar k = 0; k < ISSUES; k++) begin : g_slot
    rsd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (ch_start || step_delay[k]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[k])
    );
  end

  rsd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ch_start),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  rsd_clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (ch_start || step_delay[0]),
    .test_enable (test_enable),
    .gated_clk   (shared_clk)
  );

  rsd_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (|step_delay[3:0]),
    .test_enable (test_enable),
    .gated_clk   (stage_a_clk)
  );

  rsd_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (|step_delay[4:1]),
    .test_enable (test_enable),
    .gated_clk   (stage_b_clk)
  );

  rsd_clock_gate u_err_gate (
    .clk         (clk),
    .enable      (|step_delay[5:2]),
    .test_enable (test_enable),
    .gated_clk   (err_clk)
  );

  // PER-INTERLEAVE TERMS
  // Every term is kept divided by x^SHIFT. The root test and the quotient
  // do not change under a common factor, and the step constants
  // alpha^(i-SHIFT) need far fewer gates than alpha^i.
  logic [63:0] lambda_low [LOW_TERMS];
  logic [63:0] omega      [OMEGA_TERMS];
  logic [15:0] low_stepped   [LOW_TERMS];
  logic [15:0] omega_stepped [OMEGA_TERMS];

  for (genvar i = 1; i <= LOW_TERMS; i++) begin : g_low
    rsd_chien_word #(
      .STILL (i == SHIFT)
    ) u_word (
      .clk         (clk),
      .test_enable (test_enable),
      .write       (ho_valid && (ho_index == 5'(i - 1))),
      .write_data  (ho_data),
      .slot_clk    (slot_clk),
      .load_clk    (load_clk),
      .load        (ch_start),
      .stepped     (low_stepped[i - 1]),
      .term        (lambda_low[i - 1])
    );
  end

  for (genvar k = 0; k < OMEGA_TERMS; k++) begin : g_omega
    rsd_chien_word #(
      .STILL (k + 1 == SHIFT)
    ) u_word (
      .clk         (clk),
      .test_enable (test_enable),
      .write       (ho_valid && (ho_index == 5'(LOW_TERMS + HIGH_TERMS + k))),
      .write_data  (ho_data),
      .slot_clk    (slot_clk),
      .load_clk    (load_clk),
      .load        (ch_start),
      .stepped     (omega_stepped[k]),
      .term        (omega[k])
    );
  end

  // SHARED TERMS
  // Joint locators are equal in every interleave and fallback ones stop at
  // degree 8, so interleave 0's byte of Lambda_9..14 serves all eight.
  // Lambda_0 = 1 becomes x^-SHIFT. These step in the first issue cycle.
  logic [7:0] high_term [HIGH_TERMS + 1];
  logic [7:0] high_now  [HIGH_TERMS + 1];

  for (genvar h = 0; h <= HIGH_TERMS; h++) begin : g_high
    localparam int POWER = (h < HIGH_TERMS) ? LOW_TERMS + 1 + h : 0;
    localparam logic [7:0] STEP = gf_alpha_pow(POWER - SHIFT + 255);

    logic [7:0] ready_byte;
    logic [7:0] stepped;

    if (h < HIGH_TERMS) begin : g_coefficient
      logic write_clk;

      rsd_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (ho_valid && (ho_index == 5'(POWER - 1))),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        ready_byte <= ho_data[7:0];
      end
    end else begin : g_unit
      assign ready_byte = 8'h01;
    end

    assign stepped = gf_mul(high_term[h], STEP);
    assign high_now[h] = step_delay[0] ? stepped : high_term[h];

    always_ff @(posedge shared_clk) begin
      high_term[h] <= ch_start ? ready_byte : stepped;
    end
  end

  logic [7:0] high_odd;
  logic [7:0] high_even;

  assign high_odd = high_now[0] ^ high_now[2] ^ high_now[4];
  assign high_even = high_now[1] ^ high_now[3] ^ high_now[5] ^ high_now[6];

  // DIVISION LANES
  // The value is num * odd^254. Stage B forms odd^15 and num * odd^14, and
  // stage C finishes it as (num * odd^14) * (odd^15)^16.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [7:0] low  [LOW_TERMS];
    logic [7:0] part [OMEGA_TERMS];

    for (genvar i = 0; i < LOW_TERMS; i++) begin : g_low_step
      localparam logic [7:0] STEP = gf_alpha_pow(i + 1 - SHIFT + 255);

      assign low[i] = gf_mul(lambda_low[i][8 * (ISSUES * n + int'(issue_index)) +: 8], STEP);
      assign low_stepped[i][8 * n +: 8] = low[i];
    end

    for (genvar k = 0; k < OMEGA_TERMS; k++) begin : g_omega_step
      localparam logic [7:0] STEP = gf_alpha_pow(k + 1 - SHIFT + 255);

      assign part[k] = gf_mul(omega[k][8 * (ISSUES * n + int'(issue_index)) +: 8], STEP);
      assign omega_stepped[k][8 * n +: 8] = part[k];
    end

    // Stage A
    logic [7:0] odd;
    logic [7:0] even;
    logic [7:0] num;
    logic [7:0] odd_a;
    logic [7:0] num_a;
    logic       root_a;

    always_comb begin
      odd = high_odd;
      even = high_even;
      for (int i = 0; i < LOW_TERMS; i += 2) begin
        odd = odd ^ low[i];
        even = even ^ low[i + 1];
      end
      num = 8'h00;
      for (int k = 0; k < OMEGA_TERMS; k++) begin
        num = num ^ part[k];
      end
    end

    always_ff @(posedge stage_a_clk) begin
      odd_a <= odd;
      num_a <= num;
      root_a <= (odd ^ even) == 8'h00;
    end

    // Stage B
    logic [7:0] odd_2;
    logic [7:0] odd_3;
    logic [7:0] odd_12;
    logic [7:0] odd_15_b;
    logic [7:0] num_odd14_b;
    logic       root_b;

    assign odd_2 = gf_mul(odd_a, odd_a);
    assign odd_3 = gf_mul(odd_2, odd_a);
    assign odd_12 = square(square(odd_3));

    always_ff @(posedge stage_b_clk) begin
      odd_15_b <= gf_mul(odd_12, odd_3);
      num_odd14_b <= gf_mul(gf_mul(num_a, odd_2), odd_12);
      root_b <= root_a;
    end

    // Stage C
    logic [7:0] value;

    assign value = root_b ? gf_mul(num_odd14_b, square(square(square(square(odd_15_b))))) : 8'h00;

    always_ff @(posedge err_clk or negedge reset_n) begin
      if (!reset_n) begin
        ch_err[32 * n +: 32] <= '0;
      end else begin
        ch_err[32 * n +: 32] <= {value, ch_err[32 * n + 8 +: 24]};
      end
    end
  end

  // SQUARE
  function automatic logic [7:0] square(input logic [7:0] a);
    return gf_mul(a, a);
  endfunction

endmodule

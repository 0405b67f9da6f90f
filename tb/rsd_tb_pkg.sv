`timescale 1ns/1ps

package rsd_tb_pkg;

  // GROUP FORMAT AND SCHEDULE
  localparam int GROUP_BYTES = 2040;
  localparam int GROUP_TRANSFERS = 1020;
  localparam int LATENCY = 2056;
  localparam int FIFO_TRANSFERS = 32;           // output FIFO, 8 columns
  localparam int MAX_GROUPS = 128;
  localparam int META_WORDS = 8;
  localparam real RX_PERIOD = 10.0;
  localparam real RX_DRIVE_DELAY = 2.0;         // inside the 1.0 to 4.5 ns input window

`ifdef RSD_GF_MULTS
  localparam int GF_MULTS = `RSD_GF_MULTS;
`else
  localparam int GF_MULTS = 16;
`endif

  // REGISTER MAP
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_INT_STATUS = 7'h03;
  localparam logic [6:0] REG_INT_ENABLE = 7'h04;
  localparam logic [6:0] REG_GROUPS_RECEIVED = 7'h08;
  localparam logic [6:0] REG_GROUPS_SENT = 7'h09;
  localparam logic [6:0] REG_GROUPS_CORRECTED = 7'h0A;
  localparam logic [6:0] REG_GROUPS_UNCORRECTABLE = 7'h0B;
  localparam logic [6:0] REG_GROUPS_FALLBACK = 7'h0C;
  localparam logic [6:0] REG_BYTES_CORRECTED = 7'h0D;
  localparam logic [6:0] REG_FRAMING_ERRORS = 7'h0E;
  localparam logic [6:0] REG_UNDERRUNS = 7'h0F;
  localparam logic [6:0] REG_LAST_RESULT = 7'h10;
  localparam logic [6:0] REG_SOLVE_LAST = 7'h11;
  localparam logic [6:0] REG_SOLVE_PEAK = 7'h12;

  localparam logic [31:0] ID_VALUE = 32'h5253_4432;

  localparam logic [31:0] INT_GROUP_SENT = 32'h01;
  localparam logic [31:0] INT_UNCORRECTABLE = 32'h02;
  localparam logic [31:0] INT_FRAMING = 32'h04;
  localparam logic [31:0] INT_UNDERRUN = 32'h08;
  localparam logic [31:0] INT_FALLBACK = 32'h10;

  function automatic bit register_listed(logic [6:0] address);
    return address <= 7'h04 || (address >= 7'h08 && address <= 7'h12);
  endfunction

  function automatic logic [31:0] register_reset_value(logic [6:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return 32'h1;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [6:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_INT_STATUS: return "INT_STATUS";
      REG_INT_ENABLE: return "INT_ENABLE";
      REG_GROUPS_RECEIVED: return "GROUPS_RECEIVED";
      REG_GROUPS_SENT: return "GROUPS_SENT";
      REG_GROUPS_CORRECTED: return "GROUPS_CORRECTED";
      REG_GROUPS_UNCORRECTABLE: return "GROUPS_UNCORRECTABLE";
      REG_GROUPS_FALLBACK: return "GROUPS_FALLBACK";
      REG_BYTES_CORRECTED: return "BYTES_CORRECTED";
      REG_FRAMING_ERRORS: return "FRAMING_ERRORS";
      REG_UNDERRUNS: return "UNDERRUNS";
      REG_LAST_RESULT: return "LAST_RESULT";
      REG_SOLVE_LAST: return "SOLVE_LAST";
      REG_SOLVE_PEAK: return "SOLVE_PEAK";
      default: return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  // ERROR LOG
  int errors = 0;
  localparam int ERROR_PRINTS = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR at %0.3f ns: further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // CASE STORE
  // The byte arrays are one bit wider than a byte so that an entry that no
  // file line filled stands out from every byte value.
  localparam logic [8:0] EMPTY = 9'h100;

  logic [8:0] case_in [GROUP_BYTES * MAX_GROUPS];
  logic [8:0] case_out [GROUP_BYTES * MAX_GROUPS];
  logic [31:0] case_meta [1 + META_WORDS * MAX_GROUPS];
  int case_groups = 0;
  string case_set = "";

  function automatic void load_cases(string name);
    string stem;
    int bytes;

    case_set = name;
    stem = {"tests/cases/", name};
    foreach (case_in[i]) case_in[i] = EMPTY;
    foreach (case_out[i]) case_out[i] = EMPTY;
    foreach (case_meta[i]) case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({stem, ".in.hex"}, case_in);
    $readmemh({stem, ".out.hex"}, case_out);
    $readmemh({stem, ".meta.hex"}, case_meta);

    case_groups = int'(case_meta[0]);
    if (case_meta[0] == 32'hFFFF_FFFF || case_groups < 1 || case_groups > MAX_GROUPS) begin
      fail($sformatf("case set %s: meta file missing or unreadable group count 0x%08h", name, case_meta[0]));
      case_groups = 0;
      return;
    end
    bytes = case_groups * GROUP_BYTES;
    if (case_in[bytes - 1] == EMPTY || (bytes < $size(case_in) && case_in[bytes] != EMPTY))
      fail($sformatf("case set %s: input file does not hold exactly %0d groups", name, case_groups));
    if (case_out[bytes - 1] == EMPTY || (bytes < $size(case_out) && case_out[bytes] != EMPTY))
      fail($sformatf("case set %s: output file does not hold exactly %0d groups", name, case_groups));
    if (case_meta[META_WORDS * case_groups] == 32'hFFFF_FFFF)
      fail($sformatf("case set %s: meta file does not hold %0d groups", name, case_groups));
    note($sformatf("case set %s: %0d groups, GF_MULTS %0d", name, case_groups, GF_MULTS));
  endfunction

  function automatic logic [15:0] input_transfer(int group, int transfer);
    int base;
    base = group * GROUP_BYTES + 2 * transfer;
    return {case_in[base + 1][7:0], case_in[base][7:0]};
  endfunction

  function automatic logic [15:0] output_transfer(int group, int transfer);
    int base;
    base = group * GROUP_BYTES + 2 * transfer;
    return {case_out[base + 1][7:0], case_out[base][7:0]};
  endfunction

  function automatic logic [31:0] meta_word(int group, int word);
    return case_meta[1 + META_WORDS * group + word];
  endfunction

  function automatic bit case_uncorrectable(int group);
    return meta_word(group, 0)[0];
  endfunction

  function automatic bit case_fallback(int group);
    return meta_word(group, 0)[1];
  endfunction

  function automatic logic [31:0] case_last_result(int group);
    return meta_word(group, 1);
  endfunction

  function automatic int case_solve_cycles(int group);
    return int'(meta_word(group, GF_MULTS == 32 ? 3 : 2));
  endfunction

  function automatic int case_bytes_corrected(int group);
    return int'(meta_word(group, 4));
  endfunction

  function automatic bit case_corrected(int group);
    return !case_uncorrectable(group) && case_last_result(group) != 32'h0;
  endfunction

  // COUNTER EXPECTATIONS
  typedef struct {
    longint groups_received;
    longint groups_sent;
    longint groups_corrected;
    longint groups_uncorrectable;
    longint groups_fallback;
    longint bytes_corrected;
    longint framing_errors;
    longint underruns;
    longint solve_peak;
  } counters_t;

  function automatic counters_t counters_zero();
    counters_t c;
    c = '{default: 0};
    return c;
  endfunction

  // A solved group adds to the result counters; a received or sent one to its own.
  function automatic void count_solved(ref counters_t c, input int group);
    if (case_corrected(group)) c.groups_corrected++;
    if (case_uncorrectable(group)) c.groups_uncorrectable++;
    if (case_fallback(group)) c.groups_fallback++;
    if (case_solve_cycles(group) > c.solve_peak) c.solve_peak = case_solve_cycles(group);
  endfunction

  function automatic void count_drained(ref counters_t c, input int group);
    c.groups_sent++;
    c.bytes_corrected += case_bytes_corrected(group);
  endfunction

endpackage

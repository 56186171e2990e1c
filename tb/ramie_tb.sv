`timescale 1ps / 1ps

// The case file tests/cases/<test>.txt, written by model/gen_cases.py, holds the ADC
// samples, the commands and the expected DAC words. Its times are twentieths of a core
// cycle on the aligned axis, where core edge 3n is the slot-0 edge that takes sample n.
//
// Slot-0 edges are B = 3n + c for one integer c that is fixed after a reset but not seen
// at the pins. The first chirp of each epoch is triggered at a known edge, and the model
// gives its words for every c in a window. Each candidate (c, g), g being the DAC word
// offset, is dropped at the first word it disagrees with; the one left is locked, later
// triggers are placed from it, and every later word must match that one stream. After a
// reset the candidates are taken relative to the locked one, and while they are sorted
// out a word may still belong to the previous stream or be zero.

module ramie_tb;

  localparam int MAX_VARIANTS = 2048;
  localparam int BUFFER = 4096;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam int OP_WRITE = 1, OP_READ = 2, OP_TRIGGER = 3, OP_PIN_RESET = 4, OP_SEGMENT = 5;
  localparam int OP_LOCK = 6, OP_ZERO = 7, OP_ADC_STOP = 8, OP_ADC_FAST = 9, OP_MARK = 10;
  localparam int OP_FIGURES = 11, OP_END = 12, OP_INFO = 13, OP_PATTERN = 14, OP_TRIGGER_AFTER_PASS = 15;

  localparam int READ_EXACT = 0, READ_UPDATE_CYCLES = 1, READ_EITHER = 2, READ_TABLE_IN_PASS = 3;
  localparam int READ_ID = 4, READ_WRITE_IN_PASS = 5, READ_STATUS_IN_PASS = 6, READ_CUT = 7;
  localparam int READ_REFLECTOR_IN_PASS = 8;

  localparam int WRITE_LATENCY = 12;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic [11:0] adc_d = '0;
  wire dac_clk;
  wire [13:0] dac_d;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic chirp_trig = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  ramie_chip dut (
    .core_clk  (core_clk),
    .adc_clk   (adc_clk),
    .adc_d     (adc_d),
    .dac_clk   (dac_clk),
    .dac_d     (dac_d),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .chirp_trig(chirp_trig),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings

  string test_name;
  int seed = 1;
  real period_ns = 8.333;
  longint period;
  longint first_edge = 30000;
  longint adc_lead;
  longint reset_jitter;

  // case file contents

  int lanes;
  int unsigned pool[];
  int adc_base, adc_first, adc_count;
  int table_base[$], table_first[$], table_count[$], table_next[$];
  int segment_a_end[$], segment_a_side[$], segment_b_end[$], segment_b_side[$];
  int segment_base[$], segment_count[$];
  longint command_time[$];
  int command_op[$];
  int unsigned command_arg[$][8];

  // alignment and checking state

  longint align = 0;
  bit locked = 0;
  int lock_table, lock_g, lock_f;
  bit first_lock_done = 0;
  int first_latency;
  bit prior_alive = 0;
  int prior_table, prior_g;
  longint prior_end;
  int variant_count = 0;
  int variant_table[MAX_VARIANTS], variant_c[MAX_VARIANTS], variant_g[MAX_VARIANTS];
  int variant_f[MAX_VARIANTS];
  bit variant_alive[MAX_VARIANTS];
  longint variant_zero_end[MAX_VARIANTS];
  longint zero_floor;
  bit checking = 0;
  longint words_seen = 0;
  longint last_word = -1;
  longint words_checked = 0;
  event word_event;
  int unsigned word_buffer[BUFFER];
  longint word_index[BUFFER];
  longint word_time[BUFFER];
  longint word_count[BUFFER];

  bit zero_window = 0;
  bit clock_checks = 0;

  int adc_stop_periods = 0;
  int adc_fast_edges = 0, adc_fast_period = 0, adc_fast_periods = 0;
  bit adc_request = 0;

  bit spi_busy = 0;
  longint spi_free_at = 0;

  int update_cycles_max = 0;
  bit update_cycles_seen = 0;
  int update_cycles_base;
  int update_cycles_last = 0;
  int reflectors_seen = 0;
  int mark_low = 1 << 30, mark_high = -(1 << 30);
  longint mark_first_k = -1;
  int lock_count = 0;
  int lock_low = 1 << 30, lock_high = -(1 << 30);
  int marks = 0, segment_marks = 0, segment_low, segment_high, spread_max = 0;
  longint mark_ps_low = 64'sd1 << 40, mark_ps_high = -1;
  int pattern_outcome[int][$];
  int pattern_offset[int][$];
  longint end_sample = -1;

  // common tasks

  bit failed = 0;
  bit passed = 0;

  task automatic fail(input string reason);
    if (failed || passed) return;
    failed = 1;
    $display("time %0t ps: %s", $time, reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  function automatic longint edge_time(input longint index);
    return first_edge + index * period;
  endfunction

  function automatic longint tick_time(input longint ticks);
    return first_edge + ((ticks + 20 * align) * period) / 20;
  endfunction

  function automatic longint adc_rise(input longint slot);
    return edge_time(3 * slot) - adc_lead;
  endfunction

  // dac_clk rises at the falling adc_clk edge, half a sample after adc_rise

  function automatic longint half_sample();
    return (3 * period + 1) / 2;
  endfunction

  function automatic longint quarter_sample();
    return (3 * period) / 4;
  endfunction

  function automatic longint word_of_time(input longint time_ps);
    return (time_ps - adc_rise(0) - half_sample() + (3 * period) / 2) / (3 * period);
  endfunction

  function automatic longint first_word_after(input longint time_ps);
    return (time_ps - adc_rise(0) - half_sample() + 3 * period - 1) / (3 * period);
  endfunction

  function automatic longint now();
    return longint'($time);
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now()) #(time_ps - now());
  endtask

  function automatic int signed_of(input int unsigned value);
    return int'(value);
  endfunction

  // expected words

  function automatic bit lookup(input int table_id, input longint sample, output int unsigned entry);
    int id = table_id;
    while (id >= 0 && id < table_base.size()) begin
      if (sample < table_first[id]) return 0;
      if (sample < table_first[id] + table_count[id]) begin
        longint offset = sample - table_first[id];
        int index = table_base[id] + 32'(offset);
        entry = pool[index];
        return 1;
      end
      id = table_next[id];
    end
    return 0;
  endfunction

  function automatic bit fits(input int unsigned entry, input int unsigned word);
    case (entry[29:28])
      2'd0: return word == entry[27:0];
      2'd1: return 1;
      2'd2: return word == entry[27:0] || word == 0;
      default: return 0;
    endcase
  endfunction

  function automatic bit exact_entry(input int unsigned entry);
    return entry[29:28] == 2'd0;
  endfunction

  function automatic string word_text(input int unsigned word);
    return $sformatf("I %0d Q %0d", $signed(word[13:0]), $signed(word[27:14]));
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period = $rtoi(period_ns * 1000.0 + 0.5);
    // the seed spreads the adc_clk phase over the sample period, golden-ratio steps apart
    adc_lead = 150 + longint'((real'(seed) * 0.6180339887 - $floor(real'(seed) * 0.6180339887)) * real'(3 * period - 300));
    reset_jitter = longint'($urandom(seed) % 3000);
    $display("ramie_tb: test %s seed %0d core period %0d ps adc lead %0d ps", test_name, seed,
             period, adc_lead);
  end

  initial begin
    #1;
    #(first_edge - 1);
    forever begin
      core_clk = 1'b1;
      #(period / 2);
      core_clk = 1'b0;
      #(period - period / 2);
    end
  end

  function automatic logic [23:0] adc_sample(input longint slot);
    longint offset = slot - adc_first;
    int index;
    logic [31:0] word;
    if (offset < 0 || offset >= adc_count) return '0;
    index = adc_base + 32'(offset);
    word = pool[index];
    return word[23:0];
  endfunction

  initial begin : adc_source
    longint slot, half, start, fast;
    logic [23:0] sample;
    #1;
    slot = 0;
    half = half_sample();
    forever begin
      if (adc_request && adc_stop_periods > 0) begin
        adc_request = 0;
        slot += adc_stop_periods;
        adc_stop_periods = 0;
      end else if (adc_request && adc_fast_edges > 0) begin
        start = adc_rise(slot);
        fast = adc_fast_period * period;
        adc_request = 0;
        wait_until(start - fast / 4);
        for (int pulse = 0; pulse < adc_fast_edges; pulse++) begin
          adc_d = 12'h5A5;
          wait_until(start + pulse * fast);
          adc_clk = 1'b1;
          #(fast / 4);
          adc_d = 12'hA5A;
          #(fast / 2 - fast / 4);
          adc_clk = 1'b0;
        end
        slot += adc_fast_periods;
        adc_fast_edges = 0;
      end
      sample = adc_sample(slot);
      // I changes in the time step in which the DAC monitor samples, to save one step a period
      wait_until(adc_rise(slot) - (3 * period - half - quarter_sample()));
      adc_d = sample[11:0];
      wait_until(adc_rise(slot));
      adc_clk = 1'b1;
      #(quarter_sample());
      adc_d = sample[23:12];
      wait_until(adc_rise(slot) + half);
      adc_clk = 1'b0;
      slot++;
    end
  end

  // scan outputs in operation

  task automatic check_scan_out(input string when);
    if (scan_en === 1'b0 && scan_out !== 5'b0)
      fail($sformatf("scan_out is %b with scan_en at 0 (%s)", scan_out, when));
  endtask

  always @(scan_out) check_scan_out("on a change");
  always @(posedge adc_clk) check_scan_out("at a rising adc_clk edge");

  // dac monitor, I from the rising dac_clk edge and Q from the falling one

  longint dac_rise_time = 0, dac_fall_time = 0, dac_last_change = 0;
  longint reset_fall_time = 0, reset_rise_time = 0;

  always @(dac_d) dac_last_change = now();
  always @(negedge rst_n) reset_fall_time = now();
  always @(posedge rst_n) reset_rise_time = now();

  // rst_n holds dac_clk high and clears dac_d at once, so pulses and changes that
  // overlap a chip reset are not judged
  function automatic bit around_reset(input longint start, input longint stop);
    return !rst_n || (start <= reset_rise_time && stop >= reset_fall_time);
  endfunction

  task automatic check_edge_window(input longint previous_edge, input longint this_edge);
    if (clock_checks && !zero_window && previous_edge > 0 && !around_reset(previous_edge, this_edge) &&
        dac_last_change > previous_edge + 1000 && dac_last_change < this_edge - 1000)
      fail($sformatf("dac_d changed at %0d ps, more than 1 ns from the dac_clk edges at %0d and %0d ps",
                     dac_last_change, previous_edge, this_edge));
  endtask

  task automatic check_pulse(input longint width, input string what);
    longint nominal = (3 * period) / 2;
    if (clock_checks && !zero_window && !around_reset(now() - width, now()) &&
        (width < nominal - 20 || width > nominal + 20))
      fail($sformatf("dac_clk %s pulse of %0d ps", what, width));
  endtask

  initial begin : dac_monitor
    logic [13:0] i_word, q_word;
    longint rise;
    forever begin
      @(posedge dac_clk);
      rise = now();
      check_pulse(rise - dac_fall_time, "low");
      check_edge_window(dac_fall_time, rise);
      dac_rise_time = rise;
      #(quarter_sample());
      i_word = dac_d;
      @(negedge dac_clk);
      check_pulse(now() - rise, "high");
      check_edge_window(rise, now());
      dac_fall_time = now();
      #(quarter_sample());
      q_word = dac_d;
      if (!around_reset(rise, now())) deliver_word(word_of_time(rise), rise, {q_word, i_word});
    end
  end

  task automatic deliver_word(input longint k, input longint rise, input int unsigned word);
    int unsigned entry;
    bit accepted_prior, explained, any_explained, has;
    int alive;
    if ($isunknown(word)) begin
      if (checking) fail($sformatf("dac word %0d is unknown", k));
      return;
    end
    if (zero_window) begin
      if (word != 0) fail($sformatf("dac word at %0d ps is %s inside a FIFO fault window", rise, word_text(word)));
      return;
    end
    if (!checking) return;
    if (k <= last_word) fail($sformatf("dac word index went back from %0d to %0d", last_word, k));
    last_word = k;
    word_buffer[k % BUFFER] = word;
    word_index[k % BUFFER] = k;
    word_time[k % BUFFER] = rise;
    words_seen++;
    if (end_sample >= 0 && locked && k >= end_sample + lock_g) begin
      ->word_event;
      return;
    end
    if (locked) begin
      has = lookup(lock_table, k - lock_g, entry);
      if (!has) fail($sformatf("no expected word for sample %0d (dac word %0d)", k - lock_g, k));
      if (!fits(entry, word))
        fail($sformatf("dac word %0d (sample %0d, %0d ps): expected %s, seen %s", k, k - lock_g, rise,
                       word_text(entry[27:0]), word_text(word)));
      if (exact_entry(entry)) words_checked++;
      word_count[k % BUFFER] = words_checked;
    end else if (!prior_alive && word == 0 && k < zero_floor) begin
      // every variant still allows zeros here
    end else begin
      accepted_prior = 0;
      if (prior_alive && k < prior_end) begin
        has = lookup(prior_table, k - prior_g, entry);
        accepted_prior = has && fits(entry, word);
      end
      any_explained = 0;
      alive = 0;
      for (int v = 0; v < variant_count; v++) begin
        if (!variant_alive[v]) continue;
        explained = 0;
        if (k < variant_zero_end[v] && word == 0) explained = 1;
        else begin
          has = lookup(variant_table[v], k - variant_g[v], entry);
          explained = has && fits(entry, word);
        end
        if (explained) any_explained = 1;
        else if (!accepted_prior) variant_alive[v] = 0;
        if (variant_alive[v]) alive++;
      end
      if (!accepted_prior) prior_alive = 0;
      if (!accepted_prior && !any_explained)
        fail($sformatf("dac word %0d (%0d ps) %s fits neither the previous stream, zero, nor any alignment",
                       k, rise, word_text(word)));
      if (alive == 0) fail($sformatf("dac word %0d (%0d ps) %s leaves no alignment", k, rise, word_text(word)));
    end
    ->word_event;
  endtask

  // spi master, mode 0 at 20 MHz

  task automatic spi_bit(input bit value, input bit first, output bit sampled);
    spi_mosi = value;
    #25000;
    sampled = spi_miso;
    spi_sck = 1'b1;
    #25000;
    spi_sck = 1'b0;
  endtask

  task automatic spi_begin();
    if (spi_busy || now() < spi_free_at) fail("SPI frames overlap");
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso is %b between frames", spi_miso));
    spi_busy = 1;
    spi_cs_n = 1'b0;
  endtask

  task automatic spi_end();
    #5000;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_busy = 0;
    spi_free_at = now() + 40000;
  endtask

  task automatic spi_write(input int address, input int count, input int base, input int cut);
    // a nonzero cut ends the frame after that many bits
    bit unused;
    int bits = cut != 0 ? cut : 16 + 32 * count;
    spi_begin();
    for (int i = 0; i < 16 && i < bits; i++) spi_bit(i == 0 ? 1'b0 : address[15 - i], i == 0, unused);
    for (int w = 0; w < count; w++)
      for (int i = 0; i < 32 && 16 + 32 * w + i < bits; i++) spi_bit(pool[base + w][31 - i], 0, unused);
    spi_end();
  endtask

  task automatic spi_read_cut(input int address, input int bits);
    bit unused;
    spi_begin();
    for (int i = 0; i < bits; i++) spi_bit(i == 0 ? 1'b1 : i < 16 ? address[15 - i] : 1'b0, i == 0, unused);
    spi_end();
  endtask

  task automatic spi_read(input int address, output logic [7:0] status, output logic [31:0] data);
    bit sampled;
    logic [39:0] answer;
    spi_begin();
    for (int i = 0; i < 16; i++) begin
      spi_bit(i == 0 ? 1'b1 : address[15 - i], i == 0, sampled);
      if (sampled !== 1'b0) fail($sformatf("spi_miso is %b in the address field of a read of 0x%04h", sampled, address));
    end
    for (int i = 0; i < 8; i++) begin
      spi_bit(1'b0, 0, sampled);
      if (sampled !== 1'b0) fail($sformatf("spi_miso is %b in the dummy bits of a read of 0x%04h", sampled, address));
    end
    for (int i = 0; i < 40; i++) begin
      spi_bit(1'b0, 0, sampled);
      answer = {answer[38:0], sampled};
    end
    spi_end();
    status = answer[39:32];
    data = answer[31:0];
  endtask

  function automatic int pass_rule(input int offset);
    // An access is taken to reach the core within WRITE_LATENCY cycles of its last bit. The
    // result is 1 when it is then surely inside the pass after edge E, 0 when surely
    // outside, and -1 when it may be either.
    if (!update_cycles_seen) return -1;
    if (offset >= 4 && offset + WRITE_LATENCY <= update_cycles_last - 1) return 1;
    if (offset >= update_cycles_last + 2 || offset + WRITE_LATENCY < 3) return 0;
    return -1;
  endfunction

  task automatic do_read(input int unsigned arg[8]);
    logic [7:0] status;
    logic [31:0] data;
    int address = arg[0], mode = arg[1], group = arg[7] & 8'hFF;
    int offset = signed_of(arg[7]) >>> 8;
    int outcome, rule;
    string what;
    if (mode == READ_CUT) begin
      spi_read_cut(address, arg[6]);
      return;
    end
    spi_read(address, status, data);
    what = $sformatf("read of 0x%04h: status 0x%02h data 0x%08h", address, status, data);
    if ($isunknown({status, data})) fail({what, " holds unknown bits"});
    case (mode)
      READ_EXACT, READ_ID: begin
        if ((status & arg[3]) != (arg[2] & arg[3]) || (data & arg[5]) != (arg[4] & arg[5]))
          fail($sformatf("%s, expected status 0x%02h data 0x%08h under mask 0x%08h", what, arg[2], arg[4], arg[5]));
        if (mode == READ_ID) reflectors_seen = 3 * data[7:0];
      end
      READ_UPDATE_CYCLES: begin
        if (status != 8'h80) fail({what, ", expected READY"});
        if (data > 64 || data == 0) fail($sformatf("%s: UPDATE_CYCLES %0d outside 1 to 64", what, data));
        if (data - arg[6] < arg[7])
          fail($sformatf("%s: the case assumes UPDATE_CYCLES of at least %0d plus the wait; regenerate it",
                         what, arg[7]));
        if (!update_cycles_seen) update_cycles_base = data - arg[6];
        else if (data - arg[6] != update_cycles_base)
          fail($sformatf("%s: UPDATE_CYCLES %0d with a wait of %0d, earlier %0d plus the wait",
                         what, data, arg[6], update_cycles_base));
        update_cycles_seen = 1;
        update_cycles_last = data;
        if (data > update_cycles_max) update_cycles_max = data;
      end
      READ_EITHER: begin
        if (status != 8'h80) fail({what, ", expected READY"});
        if (data == arg[4]) outcome = 1;
        else if (data == arg[6]) outcome = 0;
        else fail($sformatf("%s, expected 0x%08h (seen by the pass) or 0x%08h (held)", what, arg[4], arg[6]));
        if (offset >= 0 && outcome == 1)
          fail($sformatf("%s: a write ending %0d cycles after the swap was seen by that pass", what, offset));
        pattern_outcome[group].push_back(outcome);
        pattern_offset[group].push_back(offset);
      end
      READ_TABLE_IN_PASS: begin
        if (status == 8'hC0 && data == 0) outcome = 1;
        else if (status == 8'h80 && data == arg[4]) outcome = 0;
        else fail($sformatf("%s, expected 0x%08h or a refusal", what, arg[4]));
        rule = pass_rule(offset);
        if (rule >= 0 && rule != outcome)
          fail($sformatf("%s: a table read asked %0d cycles after the trigger edge, pass of %0d cycles, %s",
                         what, offset, update_cycles_last, outcome ? "refused" : "served"));
        pattern_outcome[group].push_back(outcome);
        pattern_offset[group].push_back(offset);
      end
      READ_WRITE_IN_PASS: begin
        if (status != 8'h80) fail({what, ", expected READY"});
        if (data == arg[4]) outcome = 1;
        else if (data == arg[6]) outcome = 0;
        else fail($sformatf("%s, expected 0x%08h (write dropped) or 0x%08h", what, arg[4], arg[6]));
        rule = pass_rule(offset);
        if (rule >= 0 && rule != outcome)
          fail($sformatf("%s: a table write ending %0d cycles after the trigger edge, pass of %0d cycles, %s",
                         what, offset, update_cycles_last, outcome ? "dropped" : "written"));
      end
      READ_REFLECTOR_IN_PASS: begin
        if (status != 8'h80) fail({what, ", expected READY"});
        if (data == arg[4]) outcome = 0;
        else if (data == arg[6]) outcome = 1;
        else fail($sformatf("%s, expected 0x%08h (before the pass) or 0x%08h (after it)", what, arg[4], arg[6]));
        rule = pass_rule(offset);
        if (rule == 0 && outcome != (offset > 0))
          fail($sformatf("%s: a read asked %0d cycles after the trigger edge, pass of %0d cycles, gave the value from %s it",
                         what, offset, update_cycles_last, outcome ? "after" : "before"));
        pattern_outcome[group].push_back(outcome);
        pattern_offset[group].push_back(offset);
      end
      READ_STATUS_IN_PASS: begin
        if ((status & arg[3]) != (arg[2] & arg[3]) || (data & arg[5]) != (arg[4] & arg[5]))
          fail($sformatf("%s, expected status 0x%02h data 0x%08h under mask 0x%08h", what, arg[2], arg[4], arg[5]));
        rule = pass_rule(offset);
        if (rule >= 0 && rule != data[8])
          fail($sformatf("%s: PASS_BUSY %0d for a read asked %0d cycles after the trigger edge, pass of %0d cycles",
                         what, data[8], offset, update_cycles_last));
      end
      default: fail($sformatf("unknown read mode %0d", mode));
    endcase
  endtask

  // segments and locks

  task automatic begin_segment(input int id);
    int base = segment_base[id];
    int next = 0;
    if (locked) begin
      prior_alive = 1;
      prior_table = lock_table;
      prior_g = lock_g;
      prior_end = segment_a_end[id] == NEVER ? (64'sd1 << 40) :
                  segment_a_side[id] == 0 ? segment_a_end[id] + lock_g : first_word_after(tick_time(segment_a_end[id]));
    end else prior_alive = 0;
    for (int line = 0; line < segment_count[id]; line++) begin
      int unsigned f[8];
      int c, g_low, g_high, shift, table_id;
      for (int i = 0; i < 8; i++) f[i] = pool[base + 8 * line + i];
      table_id = f[0] == NEVER ? lock_table : int'(f[0]);
      c = f[1] ? int'(align) + signed_of(f[2]) : signed_of(f[2]);
      g_low = (f[3] ? lock_g : 0) + signed_of(f[4]);
      g_high = (f[3] ? lock_g : 0) + signed_of(f[5]);
      shift = (f[7] ? lock_f : 0) + signed_of(f[6]);
      for (int g = g_low; g <= g_high; g++) begin
        if (next >= MAX_VARIANTS) fail("too many alignment variants");
        variant_table[next] = table_id;
        variant_c[next] = c;
        variant_g[next] = g;
        variant_f[next] = shift;
        variant_alive[next] = 1;
        variant_zero_end[next] = segment_b_end[id] == NEVER ? (64'sd1 << 40) :
                                 segment_b_side[id] == 0 ? segment_b_end[id] + g :
                                 first_word_after(tick_time(segment_b_end[id]));
        next++;
      end
    end
    variant_count = next;
    zero_floor = 64'sd1 << 40;
    for (int v = 0; v < variant_count; v++) if (variant_zero_end[v] < zero_floor) zero_floor = variant_zero_end[v];
    locked = 0;
    checking = 1;
    clock_checks = 1;
  endtask

  task automatic lock_segment(input int id, input longint decide, input int side);
    longint needed;
    int chosen;
    int latency;
    forever begin
      needed = -1;
      for (int v = 0; v < variant_count; v++)
        if (variant_alive[v]) begin
          longint k = side == 0 ? decide + variant_g[v] : first_word_after(tick_time(decide));
          if (k > needed) needed = k;
        end
      if (last_word >= needed) break;
      @(word_event);
    end
    chosen = -1;
    for (int v = 0; v < variant_count; v++)
      if (variant_alive[v]) begin
        if (chosen < 0) chosen = v;
        else if (variant_c[v] != variant_c[chosen] || variant_g[v] != variant_g[chosen] ||
                 variant_f[v] != variant_f[chosen])
          fail($sformatf("segment %0d: alignments c %0d g %0d and c %0d g %0d both fit", id,
                         variant_c[chosen], variant_g[chosen], variant_c[v], variant_g[v]));
      end
    if (chosen < 0) fail($sformatf("segment %0d: no alignment fits", id));
    align = variant_c[chosen];
    lock_table = variant_table[chosen];
    lock_g = variant_g[chosen];
    lock_f = variant_f[chosen];
    locked = 1;
    prior_alive = 0;
    latency = lock_g + lock_f;
    lock_count++;
    segment_marks = 0;
    if (latency < lock_low) lock_low = latency;
    if (latency > lock_high) lock_high = latency;
    $display("segment %0d locked at %0t ps: c %0d, DAC offset %0d, ADC shift %0d, latency %0d.5 sample periods",
             id, $time, align, lock_g, lock_f, latency);
    if (latency > 16) fail($sformatf("latency of %0d.5 sample periods is above 16", latency));
    if (!first_lock_done) begin
      first_lock_done = 1;
      first_latency = latency;
    end else if (latency > first_latency + 1 || latency < first_latency - 1)
      fail($sformatf("latency %0d.5 after a reset or restart, first %0d.5", latency, first_latency));
  endtask

  // A chirp is marked by the DAC offset at which its first eight words fit. A strict mark
  // fails the run unless exactly one offset fits, and a lenient mark is dropped then, because
  // silent or slowly varying lanes can fit several.
  task automatic latency_mark(input longint sample, input bit lenient);
    int found = 0, offset = 0, latency;
    longint k, latency_ps;
    for (int g = lock_g - 3; g <= lock_g + 3; g++) begin
      bit good = 1;
      for (int i = 0; i < 8; i++) begin
        int unsigned entry;
        k = sample + i + g;
        if (word_index[k % BUFFER] != k || !lookup(lock_table, sample + i, entry) || !exact_entry(entry) ||
            word_buffer[k % BUFFER] != entry[27:0]) good = 0;
      end
      if (good) begin
        found++;
        offset = g;
      end
    end
    if (found != 1) begin
      if (!lenient) fail($sformatf("chirp at sample %0d: %0d DAC offsets fit its first words", sample, found));
      return;
    end
    latency = offset + lock_f;
    if (latency < mark_low) mark_low = latency;
    if (latency > mark_high) mark_high = latency;
    if (mark_first_k < 0) mark_first_k = sample + offset;

    // from the adc_clk edge that takes the I half of the tap-0 sample to the dac_clk edge
    // that sends the I half of its word
    k = sample + offset;
    latency_ps = word_time[k % BUFFER] - adc_rise(sample - lock_f);
    if (latency_ps < mark_ps_low) mark_ps_low = latency_ps;
    if (latency_ps > mark_ps_high) mark_ps_high = latency_ps;

    if (segment_marks == 0 || latency < segment_low) segment_low = latency;
    if (segment_marks == 0 || latency > segment_high) segment_high = latency;
    segment_marks++;
    marks++;
    if (segment_high - segment_low > spread_max) spread_max = segment_high - segment_low;
  endtask

  task automatic mark_when_seen(input longint sample, input bit lenient);
    int lock_at_start = lock_count;
    while (locked && lock_count == lock_at_start && last_word < sample + lock_g + 3 + 8) @(word_event);
    if (locked && lock_count == lock_at_start) latency_mark(sample, lenient);
    else if (!lenient) fail($sformatf("chirp at sample %0d: the lock changed before its words arrived", sample));
  endtask

  task automatic print_latency();
    string spread;
    if (marks == 0) spread = "no chirp marked";
    else spread = $sformatf("spread %0d over %0d chirps (%.3f to %.3f ns)", spread_max, marks,
                            real'(mark_ps_low) / 1000.0, real'(mark_ps_high) / 1000.0);
    $display("LATENCY test=%s,seed=%0d adc_clk %.3f ns ahead of slot 0: %0d.5 sample periods (%.3f ns), %0d.5 to %0d.5 over %0d locks, %s",
             test_name, seed, real'(adc_lead) / 1000.0, first_latency,
             (real'(first_latency) + 0.5) * 3.0 * real'(period) / 1000.0, lock_low, lock_high, lock_count, spread);
  endtask

  task automatic check_pattern(input int group, input int kind);
    int count = pattern_outcome[group].size();
    int changes = 0;
    string outcomes = "";
    if (count == 0) fail($sformatf("pattern %0d has no outcomes", group));
    for (int i = 0; i < count; i++) outcomes = {outcomes, pattern_outcome[group][i] ? "1" : "0"};
    for (int i = 1; i < count; i++) if (pattern_outcome[group][i] != pattern_outcome[group][i - 1]) changes++;
    $display("pattern %0d over offsets %0d to %0d: %s", group, pattern_offset[group][0],
             pattern_offset[group][count - 1], outcomes);
    if (kind == 0 && (count < 2 || pattern_outcome[group][0] != 1 || pattern_outcome[group][count - 1] != 0 || changes != 1))
      fail($sformatf("writes during a pass: outcomes %s are not seen then held", outcomes));
    if (kind == 2 && (count < 2 || pattern_outcome[group][0] != 0 || pattern_outcome[group][count - 1] != 1 || changes != 1))
      fail($sformatf("reflector reads around a pass: outcomes %s are not before and then after", outcomes));
    if (kind == 1 && (count < 3 || pattern_outcome[group][0] != 0 || pattern_outcome[group][count - 1] != 0 || changes != 2))
      fail($sformatf("table reads around a pass: outcomes %s are not one refused block", outcomes));
    if (kind == 1) begin
      // The first refused read arrives in the pass's first cycle, E + 4 with no wait, which
      // gives the crossing time. The pass runs to its last shadow write at E + UPDATE_CYCLES,
      // so reads arriving up to that edge must be refused too.
      int first = 0, last = 0, arrival;
      for (int i = 1; i < count; i++) begin
        if (pattern_outcome[group][i] && !pattern_outcome[group][i - 1]) first = i;
        if (!pattern_outcome[group][i] && pattern_outcome[group][i - 1]) last = i - 1;
      end
      if (pattern_offset[group][first] - pattern_offset[group][first - 1] == 1 &&
          pattern_offset[group][last + 1] - pattern_offset[group][last] == 1) begin
        arrival = 4 - pattern_offset[group][first];
        if (pattern_offset[group][last] + arrival != update_cycles_last)
          fail($sformatf({"table reads around a pass: refused from offset %0d to %0d, so the last refused read ",
                          "arrives at E + %0d, but the last shadow write is at E + %0d (UPDATE_CYCLES)"},
                         pattern_offset[group][first], pattern_offset[group][last],
                         pattern_offset[group][last] + arrival, update_cycles_last));
      end
    end
  endtask

  task automatic print_figures();
    // words checked exactly per microsecond, from the first chirp mark to the last word
    real throughput;
    longint first = mark_first_k, last = last_word;
    if (first < 0 || last - first < 100 || last - first >= BUFFER || word_index[first % BUFFER] != first)
      fail("no steady-state window for the throughput figure");
    throughput = real'(word_count[last % BUFFER] - word_count[first % BUFFER]) /
                 (real'(word_time[last % BUFFER] - word_time[first % BUFFER]) / 1.0e6);
    $display("FIGURE latency_samples %0d.5", first_latency);
    $display("FIGURE latency_spread_samples %0d", mark_high - mark_low);
    $display("FIGURE update_cycles %0d", update_cycles_max);
    $display("FIGURE throughput_msps %.3f", throughput);
    $display("FIGURE reflectors %0d", reflectors_seen);
  endtask

  // case file

  task automatic read_case();
    int file, count, code;
    string token, path, header;
    path = {"tests/cases/", test_name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});
    code = $fgets(header, file);
    forever begin
      code = $fscanf(file, "%s", token);
      if (code != 1) fail({"case file ends without an end line: ", path});
      if (token == "end") break;
      else if (token == "lanes") code = $fscanf(file, "%h", lanes);
      else if (token == "pool") begin
        code = $fscanf(file, "%h", count);
        pool = new[count];
        for (int i = 0; i < count; i++) code = $fscanf(file, "%h", pool[i]);
      end else if (token == "adc") code = $fscanf(file, "%h %h %h", adc_base, adc_first, adc_count);
      else if (token == "table") begin
        int id, base, first, size, next;
        code = $fscanf(file, "%h %h %h %h %h", id, base, first, size, next);
        table_base.push_back(base);
        table_first.push_back(first);
        table_count.push_back(size);
        table_next.push_back(next);
      end else if (token == "segment") begin
        int id, a_end, a_side, b_end, b_side, base, variants;
        code = $fscanf(file, "%h %h %h %h %h %h %h", id, a_end, a_side, b_end, b_side, base, variants);
        segment_a_end.push_back(a_end);
        segment_a_side.push_back(a_side);
        segment_b_end.push_back(b_end);
        segment_b_side.push_back(b_side);
        segment_base.push_back(base);
        segment_count.push_back(variants);
      end else if (token == "command") begin
        longint unsigned time_ticks;
        int op;
        int unsigned arg[8];
        code = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h", time_ticks, op, arg[0], arg[1], arg[2],
                       arg[3], arg[4], arg[5], arg[6], arg[7]);
        if (code != 10) fail("malformed command line");
        command_time.push_back(time_ticks);
        command_op.push_back(op);
        command_arg.push_back(arg);
      end else fail({"unknown line in case file: ", token});
    end
    $fclose(file);
    $display("case %s for %0d lanes: %0d commands, %0d pool words, %0d tables, %0d segments", test_name,
             lanes, command_op.size(), pool.size(), table_base.size(), segment_base.size());
  endtask

  // commands

  initial begin : driver
    #1;
    read_case();
    for (int index = 0; index < command_op.size(); index++) begin
      automatic int unsigned arg[8] = command_arg[index];
      automatic longint at = tick_time(command_time[index]);
      if (command_op[index] == OP_PIN_RESET && command_time[index] == 0) at = 0;
      if (at < now() - 1000 && command_op[index] != OP_LOCK)
        fail($sformatf("command %0d (op %0d) due at %0d ps, bench at %0t", index, command_op[index], at, $time));
      wait_until(at);
      case (command_op[index])
        OP_WRITE: fork
          spi_write(arg[0], arg[1], arg[2], arg[3]);
        join_none
        OP_READ: fork
          do_read(arg);
        join_none
        OP_TRIGGER: fork
          begin
            chirp_trig = 1'b1;
            if (arg[0] != 0) #(arg[0] * period / 20);
            else #(2 * period);
            chirp_trig = 1'b0;
          end
        join_none
        OP_PIN_RESET: begin
          rst_n = 1'b0;
          #(arg[0] * period / 20 + reset_jitter);
          if (dac_clk !== 1'b1 || dac_d !== '0)
            fail($sformatf("dac_clk %b and dac_d %h at the end of a chip reset", dac_clk, dac_d));
          rst_n = 1'b1;
        end
        OP_SEGMENT: begin_segment(arg[0]);
        OP_LOCK: lock_segment(arg[0], signed_of(arg[1]), arg[2]);
        OP_ZERO: begin
          zero_window = 1;
          fork
            begin
              wait_until(tick_time(arg[0]));
              zero_window = 0;
            end
          join_none
        end
        OP_ADC_STOP: begin
          adc_stop_periods = arg[0];
          adc_request = 1;
        end
        OP_ADC_FAST: begin
          adc_fast_edges = arg[0];
          adc_fast_period = arg[1];
          adc_fast_periods = arg[2];
          adc_request = 1;
        end
        OP_MARK: fork
          mark_when_seen(arg[0], arg[1] != 0);
        join_none
        OP_FIGURES: print_figures();
        OP_INFO: $display("model phase spread over the stepped triggers %.3f degrees, one core cycle %.3f degrees",
                          arg[0] / 1000.0, arg[1] / 1000.0);
        OP_PATTERN: check_pattern(arg[0], arg[1]);
        OP_TRIGGER_AFTER_PASS: begin
          automatic longint target = signed_of(arg[0]) + update_cycles_last + signed_of(arg[1]) - 3;
          if (!update_cycles_seen) fail("a trigger placed after a pass needs UPDATE_CYCLES first");
          wait_until(tick_time(20 * (target - 1) + 10));
          chirp_trig = 1'b1;
          #(2 * period);
          chirp_trig = 1'b0;
        end
        OP_END: begin
          end_sample = arg[0];
          while (last_word < end_sample + lock_g - 1) @(word_event);
          wait (!spi_busy);
          $display("%0d DAC words checked exactly, %0d seen", words_checked, words_seen);
          print_latency();
          if (!failed) begin
            passed = 1;
            $display("BENCH PASS");
          end
          $finish;
          break;
        end
        default: fail($sformatf("unknown command %0d", command_op[index]));
      endcase
    end
    if (!passed) fail("commands ended without an end command");
  end

  initial begin : watchdog
    #1;
    wait (command_time.size() > 0);
    #(tick_time(command_time[command_time.size() - 1]) + 400_000_000);
    fail("watchdog: the run did not finish");
  end

endmodule

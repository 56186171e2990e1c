#!/bin/bash
set -u -o pipefail

out=${OUT:-build/checks/prove_mutants}
rtl=${RTL:-rtl}
seconds=${PROOF_SECONDS:-3600}
threads=${THREADS:-4}

fail() {
  echo "FAIL prove_mutants: $1"
  exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
command -v yosys-abc >/dev/null || fail "yosys-abc not found"
[ -r $rtl/upd_engine.sv ] || fail "$rtl/upd_engine.sv not found"
rm -rf "$out"
mkdir -p "$out"

# Every proof runs in one cycle model of core_clk: the kit's clock gate cell is replaced by its
# latch-and-AND function and formalff turns the gates into enables. Reset is asserted in the
# first cycle, scan_en is held low, and registers without reset start anywhere. An SRAM port is
# replaced by a stand-in whose read value is a free input shared by both copies of a pair, so
# the copies must also make the same accesses in every cycle, apart from the one step that the
# proof of survivor 2 leaves free.

# signal lists that several models share, a declaration a line
engine_inputs='logic        clk
logic        rst_n
logic        pass_start
logic [15:0] beat_slope
logic [3:0]  reflector_config
logic [23:0] reflector_range
logic [15:0] reflector_range_step
logic [15:0] reflector_az
logic [15:0] reflector_az_step
logic [15:0] reflector_el
logic [15:0] reflector_el_step
logic [31:0] reflector_doppler
logic [15:0] reflector_gain
logic [31:0] reflector_phase
logic [31:0] reflector_phase_step
logic        reflector_map_error
logic        reflector_range_error
logic        rcs_request
logic        rcs_write
logic [10:0] rcs_address
logic [15:0] rcs_write_data'

engine_outputs='logic        pass_done
logic        reflector_read
logic [3:0]  reflector_index
logic        writeback
logic [3:0]  writeback_index
logic [23:0] writeback_range
logic [15:0] writeback_az
logic [15:0] writeback_el
logic [31:0] writeback_phase
logic        writeback_map_error
logic        writeback_range_error
logic        shadow_write
logic [1:0]  shadow_lane
logic [1:0]  shadow_slot
param_set_t  shadow_data
logic        rcs_done
logic [15:0] rcs_read_data'

# output_clipped is read by regs from release 1.2 on
regs_inputs='logic             request_toggle
logic             request_write
logic [14:0]      request_address
logic [31:0]      request_data
logic [3:0]       fifo_error
logic             adc_fifo_running
logic             dac_fifo_running
logic [LANES-1:0] table_done
logic [31:0]      table_read_data [LANES]
logic             output_clipped'

regs_outputs='logic             answer_toggle
logic             answer_refused
logic [31:0]      answer_data
logic             run
logic             core_reset
logic             adc_reset
logic             dac_reset
logic [4:0]       output_shift
logic [15:0]      beat_slope
logic [3:0]       reflector_config
logic [23:0]      reflector_range
logic [15:0]      reflector_range_step
logic [15:0]      reflector_az
logic [15:0]      reflector_az_step
logic [15:0]      reflector_el
logic [15:0]      reflector_el_step
logic [31:0]      reflector_doppler
logic [15:0]      reflector_gain
logic [31:0]      reflector_phase
logic [31:0]      reflector_phase_step
logic             reflector_map_error
logic             reflector_range_error
logic [LANES-1:0] table_request
logic             table_write
logic [8:0]       table_address
logic [31:0]      table_write_data
logic             rcs_request
logic             rcs_write
logic [10:0]      rcs_address
logic [15:0]      rcs_write_data'

chirp_outputs='logic       swap
logic [1:0] swap_wait
logic       pass_start
logic       pass_busy
logic       overrun
logic       update_cycles_valid
logic [7:0] update_cycles'

lane_outputs='logic               table_done
logic [31:0]        table_read_data
logic               sum_valid
logic signed [30:0] sum_re
logic signed [30:0] sum_im'

# a list as input ports, the last one without its comma
inputs() {
  sed 's/^/  input  /; $!s/$/,/' <<< "$1"
}

# a list as declarations, with a prefix to each name
wires() {
  sed -E "s/^(([a-z_]+ +)+(\[[^]]*\] *)*)/  \1${2:-}/; s/\$/;/" <<< "$1"
}

# the names of a list, each put in place of NAME in a pattern, joined by commas
names() {
  local pattern=$1 name text=
  for name in $(sed -E 's/^([a-z_]+ +)+(\[[^]]*\] *)*//; s/ .*//' <<< "$2"); do
    text+="${text:+, }${pattern//NAME/$name}"
  done
  echo "$text"
}

# the core's control loop: resets, slot counter, regs and the update engine
control_loop() {
  cat <<'EOF'

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;

  // resets and slot counter
  reset_sync u_core_reset (
    .clk (clk), .rst_n (reset_n), .test_mode (1'b0), .sync_rst_n (core_rst_n)
  );

  reset_sync u_datapath_reset (
    .clk (clk), .rst_n (reset_n & ~core_reset), .test_mode (1'b0), .sync_rst_n (datapath_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot <= 2'd0;
    end else if (slot == 2'd2) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  regs u_regs (.*, .rst_n (core_rst_n), .scan_en (1'b0));

  upd_engine u_upd (.*, .rst_n (datapath_rst_n), .scan_en (1'b0));
EOF
}

# a kit SRAM with a stand-in for each of its ports
sram() {
  local name=$1 high=$(($2 - 1)) width=$2 port comma
  shift 2
  echo "module $name ("
  for port in "$@"; do
    comma=,
    [ "$port" != "${!#}" ] || comma=
    cat <<EOF
  input  logic        ${port}_CLK, ${port}_MEN, ${port}_WEN, ${port}_REN, ${port}_DLY,
  input  logic [8:0]  ${port}_ADDR,
  input  logic [$high:0] ${port}_DIN, ${port}_BM,
  output logic [$high:0] ${port}_DOUT,
  input  logic        ${port}_BIST_CLK, ${port}_BIST_EN, ${port}_BIST_MEN, ${port}_BIST_WEN, ${port}_BIST_REN,
  input  logic [8:0]  ${port}_BIST_ADDR,
  input  logic [$high:0] ${port}_BIST_DIN, ${port}_BIST_BM$comma
EOF
  done
  echo ");"
  for port in "$@"; do
    [ "$port" = "$1" ] || echo
    cat <<EOF
  sram_port #(.ADDRESS(9), .DATA($width)) u_${port,,} (
    .clk (${port}_CLK), .men (${port}_MEN), .wen (${port}_WEN), .ren (${port}_REN), .address (${port}_ADDR), .din (${port}_DIN),
    .bm (${port}_BM), .ties ({${port}_DLY, ${port}_BIST_CLK, ${port}_BIST_EN, ${port}_BIST_MEN, ${port}_BIST_WEN, ${port}_BIST_REN}),
    .dout (${port}_DOUT)
  );
EOF
  done
  echo "endmodule"
}

# kit cells and macros
{
  cat <<'EOF'
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic latched;

  always_latch begin
    if (!CLK) latched = GATE | SCE;
  end

  assign GCLK = CLK & latched;
endmodule

module sram_port #(
  parameter int ADDRESS = 9,
  parameter int DATA = 16
) (
  input  logic               clk,
  input  logic               men,
  input  logic               wen,
  input  logic               ren,
  input  logic [ADDRESS-1:0] address,
  input  logic [DATA-1:0]    din,
  input  logic [DATA-1:0]    bm,
  input  logic [5:0]         ties,
  output logic [DATA-1:0]    dout
);
  logic [DATA-1:0] fetched;
  logic [DATA-1:0] power_up;
  logic [DATA-1:0] held;
  logic            loaded = 1'b0;
  logic            access;
  logic            write;
  logic [ADDRESS+2*DATA+7:0] access_request;
  logic [ADDRESS+4*DATA+8:0] request;

  assign access = men & (wen | ren);
  assign write = men & wen;
  assign access_request = {access, write, access ? address : '0, write ? din : '0,
                           write ? bm : '0, ties};
  assign request = {access_request, loaded, loaded ? held : '0};

  always_ff @(posedge clk) begin
    if (men & ren) begin
      held <= fetched;
      loaded <= 1'b1;
    end
  end

  assign dout = loaded ? held : power_up;
endmodule

EOF
  sram RM_IHPSG13_1P_512x16_c2_bm_bist 16 A
  echo
  sram RM_IHPSG13_1P_512x32_c2_bm_bist 32 A
  echo
  sram RM_IHPSG13_2P_512x32_c2_bm_bist 32 A B
} > $out/stand_ins.sv

# update engine, one view per copy
{
  cat <<'EOF'
module engine_view_@COPY@
  import ramie_pkg::*;
(
EOF
  inputs "$engine_inputs"
  echo ");"
  wires "$engine_outputs"
  cat <<'EOF'
  logic [5:0]  step;
  logic [299:0] seen_ports;
  logic [699:0] seen_state;
  logic [599:0] seen_control;
  logic [99:0]  seen_banks;
  logic [63:0]  seen_words;
  logic [799:0] seen_datapath;
  logic [799:0] seen_slots;

  @ENGINE@ u_engine (.*, .scan_en (1'b0));

  // shadow_slot and shadow_data count only with shadow_write, rcs_read_data only with rcs_done
  assign seen_ports = 300'({pass_done, reflector_read, reflector_index, writeback, writeback_index,
      writeback_range, writeback_az, writeback_el, writeback_phase, writeback_map_error,
      writeback_range_error, shadow_write, shadow_lane, rcs_done,
      shadow_write ? {shadow_slot, shadow_data} : '0,
      rcs_done ? rcs_read_data : 16'd0});

  // The registers below are compared too, which makes the property inductive. Most must agree
  // in every cycle, rcs_word only while the engine clock runs in both copies, and the multiplier
  // pipelines only in the steps of a pass whose operands came from that pass (step is
  // 3 * interval + phase).
  assign seen_state = 700'({seen_control, seen_banks,
      u_engine.active || u_engine.table_state != 2'd0 ? seen_words : 64'd0});

  assign seen_control = 600'({u_engine.active, u_engine.phase, u_engine.early_read,
      u_engine.late_read, u_engine.reflector_index, u_engine.beat_slope_q, u_engine.writeback,
      u_engine.writeback_index, u_engine.shadow_write, u_engine.shadow_lane, u_engine.pass_done,
      u_engine.table_state, u_engine.table_bank, u_engine.rcs_done,
      u_engine.early_az, u_engine.early_el, u_engine.early_map, u_engine.fraction_az,
      u_engine.fraction_el, u_engine.fraction_el_late, u_engine.parity, u_engine.shadow_tap,
      u_engine.shadow_start, u_engine.writeback_az, u_engine.writeback_el,
      u_engine.writeback_map_error, u_engine.late_range, u_engine.late_range_step,
      u_engine.late_gain, u_engine.late_tap, u_engine.late_start, u_engine.late_phase_step,
      u_engine.late_mute, u_engine.held_tap, u_engine.held_start, u_engine.held_mute,
      u_engine.active ? {u_engine.interval, u_engine.shadow_slot} : 6'd0});

  assign seen_banks = 100'({u_engine.bank_enable, u_engine.bank_write, u_engine.bank_address[0],
      u_engine.bank_address[1], u_engine.bank_address[2], u_engine.bank_address[3],
      u_engine.bank_write_data});

  assign seen_words = {u_engine.rcs_word[0], u_engine.rcs_word[1], u_engine.rcs_word[2],
                       u_engine.rcs_word[3]};

  assign step = u_engine.active
              ? (6'(u_engine.interval) << 1) + 6'(u_engine.interval) + 6'(u_engine.phase) : 6'd63;

  assign seen_datapath = 800'({
      step inside {2, 3, [5:35]} ? {u_engine.m1_a, u_engine.m1_b, u_engine.m1_c} : 59'd0,
      step inside {3, 4, [6:35]}
        ? {u_engine.m1_partial_low, u_engine.m1_partial_high, u_engine.m1_c_late} : 78'd0,
      step inside {4, 5, [7:35]} ? {u_engine.m1_low, u_engine.m1_high} : 56'd0,
      step inside {5, 6, [8:35]} ? u_engine.m1_product : 18'd0,
      step inside {[6:35]} ? u_engine.top : 16'd0,
      step inside {[11:35]} ? u_engine.level : 16'd0,
      step inside {2, 3, 5, 6, 8, 9, [11:35]} ? {u_engine.m2_a, u_engine.m2_b, u_engine.m2_c} : 64'd0,
      step inside {3, 4, 6, 7, 9, 10, [12:35]}
        ? {u_engine.m2_low, u_engine.m2_high, u_engine.m2_c_late} : 80'd0,
      step inside {4, 5, 7, 8, 10, 11, [13:35]} ? u_engine.m2_product : 32'd0,
      step inside {[5:35]} ? u_engine.beat_high : 32'd0,
      step inside {[6:35]} ? u_engine.shadow_inc : 32'd0,
      step inside {[7:35]} ? u_engine.third_base : 39'd0,
      step inside {[8:35]} ? u_engine.shadow_third : 32'd0,
      step inside {[16:35]} ? u_engine.shadow_gain : 16'd0});

  // Here a register counts only in the steps in which it holds values of reflectors 0 to 5
  // of the running pass, so a pass that reads RCS words into a slot after the last reflector,
  // or leaves other words in the banks, may differ there.
  assign seen_slots = 800'({
      u_engine.m1_b, u_engine.m2_b, u_engine.m2_c, u_engine.m2_c_late,
      step inside {5, 6, [8:22], 25} ? {u_engine.m1_a, u_engine.m1_c} : 46'd0,
      step inside {6, 7, [9:23], 26}
        ? {u_engine.m1_partial_low, u_engine.m1_partial_high, u_engine.m1_c_late} : 78'd0,
      step inside {7, 8, [10:24], 27} ? {u_engine.m1_low, u_engine.m1_high} : 56'd0,
      step inside {8, 9, [11:25], 28} ? u_engine.m1_product : 18'd0,
      step inside {[9:26]} ? u_engine.top : 16'd0,
      step inside {[14:31]} ? u_engine.level : 16'd0,
      step inside {2, 3, 5, 6, 8, 9, 11, 12, [14:33], 35} ? u_engine.m2_a : 16'd0,
      step inside {3, 4, 6, 7, 9, 10, 12, 13, [15:34]} ? {u_engine.m2_low, u_engine.m2_high} : 48'd0,
      step inside {4, 5, 7, 8, 10, 11, 13, 14, [16:35]} ? u_engine.m2_product : 32'd0,
      step inside {[5:35]} ? u_engine.beat_high : 32'd0,
      step inside {[6:35]} ? u_engine.shadow_inc : 32'd0,
      step inside {[7:35]} ? u_engine.third_base : 39'd0,
      step inside {[8:35]} ? u_engine.shadow_third : 32'd0,
      step inside {[19:35]} ? u_engine.shadow_gain : 16'd0});
endmodule
EOF
} > $out/engine_view.sv
{
  sed 's/@COPY@/gold/; s/@ENGINE@/upd_engine/' $out/engine_view.sv
  sed 's/@COPY@/mutant/; s/@ENGINE@/upd_engine_mutant/' $out/engine_view.sv
} > $out/engine_views.sv

{
  cat <<'EOF'
module engine_pair
  import ramie_pkg::*;
(
EOF
  echo "$(inputs "$engine_inputs"),"
  cat <<'EOF'
  input  logic [3:0][15:0]  fetched,
  input  logic [3:0][15:0]  power_up,
  input  logic [1:0][23:0]  partial_low,
  input  logic [1:0][24:0]  partial_high,
  input  logic [1:0][23:0]  gain_low,
  input  logic [1:0][23:0]  gain_high,
  input  logic [1:0][38:0]  third_base,
  output logic              trigger
);
  logic started = 1'b0;
  logic reset_n;
  logic fault;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;

  engine_view_gold gold (.*, .rst_n (reset_n));
  engine_view_mutant mutant (.*, .rst_n (reset_n));

  // Each product register takes a free value instead of its product, the same in both copies
  // when their operands agree. A proof for any such function holds for the multiplier, and
  // the solver no longer has to show that two multipliers agree.
  (* keep *) logic [23:0] gold_partial_low;
  (* keep *) logic [23:0] mutant_partial_low;
  (* keep *) logic [24:0] gold_partial_high;
  (* keep *) logic [24:0] mutant_partial_high;
  (* keep *) logic [23:0] gold_gain_low;
  (* keep *) logic [23:0] mutant_gain_low;
  (* keep *) logic [23:0] gold_gain_high;
  (* keep *) logic [23:0] mutant_gain_high;
  (* keep *) logic [38:0] gold_third_base;
  (* keep *) logic [38:0] mutant_third_base;

  assign gold_partial_low = partial_low[0];
  assign mutant_partial_low = mutant.u_engine.m1_a == gold.u_engine.m1_a
                              && mutant.u_engine.m1_b[5:0] == gold.u_engine.m1_b[5:0]
                              ? partial_low[0] : partial_low[1];
  assign gold_partial_high = partial_high[0];
  assign mutant_partial_high = mutant.u_engine.m1_a == gold.u_engine.m1_a
                               && mutant.u_engine.m1_b[12:6] == gold.u_engine.m1_b[12:6]
                               ? partial_high[0] : partial_high[1];
  assign gold_gain_low = gain_low[0];
  assign mutant_gain_low = mutant.u_engine.m2_a == gold.u_engine.m2_a
                           && mutant.u_engine.m2_b[7:0] == gold.u_engine.m2_b[7:0]
                           ? gain_low[0] : gain_low[1];
  assign gold_gain_high = gain_high[0];
  assign mutant_gain_high = mutant.u_engine.m2_a == gold.u_engine.m2_a
                            && mutant.u_engine.m2_b[15:8] == gold.u_engine.m2_b[15:8]
                            ? gain_high[0] : gain_high[1];
  assign gold_third_base = third_base[0];
  assign mutant_third_base = mutant.u_engine.shadow_inc == gold.u_engine.shadow_inc
                             ? third_base[0] : third_base[1];

  // invariants of the unmutated engine, proved with the rest
  assign fault = !((!gold.u_engine.early_read
                    || gold.u_engine.active && gold.u_engine.phase == 2'd0
                       && gold.u_engine.interval <= 4'd5)
                   && (!gold.u_engine.late_read
                       || gold.u_engine.active && gold.u_engine.phase == 2'd1
                          && gold.u_engine.interval >= 4'd4 && gold.u_engine.interval <= 4'd9)
                   && (!(gold.u_engine.writeback || gold.u_engine.shadow_write
                         || gold.u_engine.pass_done) || gold.u_engine.active)
                   && (gold.u_engine.bank_enable == 4'd0 || gold.u_engine.active
                       || gold.u_engine.table_state == 2'd1)
                   && (!gold.u_engine.rcs_done || gold.u_engine.table_state == 2'd3)
                   && (!gold.u_engine.bank_write || gold.u_engine.table_state == 2'd1)
                   && (gold.u_engine.active
                       ? gold.u_engine.phase != 2'd3 && gold.u_engine.interval <= 4'd11
                       : gold.u_engine.phase == 2'd0));

`ifndef PASS_RULES
  assign trigger = fault
                || gold.seen_ports != mutant.seen_ports
                || gold.seen_state != mutant.seen_state
                || gold.seen_datapath != mutant.seen_datapath
                || gold.u_engine.u_rcs_0.u_ram.u_a.request != mutant.u_engine.u_rcs_0.u_ram.u_a.request
                || gold.u_engine.u_rcs_1.u_ram.u_a.request != mutant.u_engine.u_rcs_1.u_ram.u_a.request
                || gold.u_engine.u_rcs_2.u_ram.u_a.request != mutant.u_engine.u_rcs_2.u_ram.u_a.request
                || gold.u_engine.u_rcs_3.u_ram.u_a.request != mutant.u_engine.u_rcs_3.u_ram.u_a.request;
`else
  // With PASS_RULES the inputs keep the rules of the engine's own assertions, which the core
  // keeps (proof engine_rules): no pass starts over a running one, and a host RCS access
  // begins in step 0 of a pass at the latest. A trace stops counting at its first break.
  logic       rules_kept;
  logic       rules_held = 1'b1;
  logic       extra_step;
  logic [3:0] gold_access;
  logic [3:0] mutant_access;
  logic [3:0] gold_read_held;
  logic [3:0] mutant_read_held;
  logic [3:0] held_same = 4'hf;
  logic [3:0] words_same = 4'hf;
  logic       banks_differ;

  assign rules_kept = !(gold.u_engine.active
                        && (pass_start
                            || gold.u_engine.table_issue
                               && (gold.u_engine.phase != 2'd0 || gold.u_engine.interval != 4'd0)));

  always_ff @(posedge clk) begin
    rules_held <= rules_held && rules_kept;
  end

  // the copies may access the banks differently in step 20 alone, where survivor 2 reads for
  // a seventh reflector
  assign extra_step = gold.u_engine.active && gold.u_engine.interval == 4'd6
                   && gold.u_engine.phase == 2'd2;

  `define BANK_SIGNALS(bank) \
    assign gold_access[bank] = gold.u_engine.u_rcs_``bank.u_ram.u_a.access; \
    assign mutant_access[bank] = mutant.u_engine.u_rcs_``bank.u_ram.u_a.access; \
    assign gold_read_held[bank] = gold.u_engine.u_rcs_``bank.u_ram.u_a.loaded; \
    assign mutant_read_held[bank] = mutant.u_engine.u_rcs_``bank.u_ram.u_a.loaded;

  `BANK_SIGNALS(0)
  `BANK_SIGNALS(1)
  `BANK_SIGNALS(2)
  `BANK_SIGNALS(3)

  // a bank read by one copy alone holds other data until both read it again, and rcs_word
  // follows one engine clock later
  always_ff @(posedge clk) begin
    if (gold.u_engine.engine_enable) begin
      held_same <= (held_same | (gold_access & mutant_access)) & ~(gold_access ^ mutant_access);
      words_same <= held_same;
    end
  end

  `define BANK_COMPARE(bank) \
    (!extra_step && gold.u_engine.u_rcs_``bank.u_ram.u_a.access_request \
                    != mutant.u_engine.u_rcs_``bank.u_ram.u_a.access_request \
     || held_same[bank] && (gold_read_held[bank] != mutant_read_held[bank] \
                            || gold_read_held[bank] && gold.u_engine.u_rcs_``bank.u_ram.u_a.held \
                                                       != mutant.u_engine.u_rcs_``bank.u_ram.u_a.held) \
     || words_same[bank] && gold.u_engine.rcs_word[bank] != mutant.u_engine.rcs_word[bank] \
     || gold.u_engine.bank_enable[bank] && !extra_step \
        && gold.u_engine.bank_address[bank] != mutant.u_engine.bank_address[bank])

  assign banks_differ = `BANK_COMPARE(0) || `BANK_COMPARE(1) || `BANK_COMPARE(2) || `BANK_COMPARE(3)
                     || !extra_step && gold.u_engine.bank_enable != mutant.u_engine.bank_enable
                     || gold.u_engine.bank_write != mutant.u_engine.bank_write
                     || gold.u_engine.bank_write
                        && gold.u_engine.bank_write_data != mutant.u_engine.bank_write_data;

  // every bank is read by both copies in step 2 and again every third step to step 17, and
  // the bank of a host access in its access cycle
  assign trigger = rules_held && rules_kept
                && (fault
                    || gold.step inside {[3:20]} && held_same != 4'hf
                    || gold.step inside {[4:21]} && words_same != 4'hf
                    || gold.u_engine.table_state == 2'd1
                       && !gold.u_engine.bank_enable[gold.u_engine.table_bank]
                    || gold.u_engine.table_state == 2'd2 && !held_same[gold.u_engine.table_bank]
                    || gold.u_engine.table_state == 2'd3 && !words_same[gold.u_engine.table_bank]
                    || gold.seen_ports != mutant.seen_ports
                    || gold.seen_control != mutant.seen_control
                    || gold.seen_slots != mutant.seen_slots
                    || banks_differ);
`endif
endmodule
EOF
} > $out/engine_pair.sv

# The engine proof compares shadow_slot, shadow_data and rcs_read_data only while they are
# taken. The lane and register pairs show that the readers ignore them otherwise, and the fanout
# check below that ramie_core has no other reader.

# lanes: shadow_slot and shadow_data replaced while shadow_write is low
{
  cat <<'EOF'
module lane_pair
  import ramie_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        slot,
  input  sample_t           sample,
  input  logic              run,
  input  logic              shadow_write,
  input  logic [1:0]        shadow_slot,
  input  param_set_t        shadow_data,
  input  logic [1:0]        idle_slot,
  input  param_set_t        idle_data,
  input  logic              swap,
  input  logic [1:0]        swap_wait,
  input  logic              table_request,
  input  logic              table_write,
  input  logic [8:0]        table_address,
  input  logic [31:0]       table_write_data,
  input  logic [2:0][31:0]  fetched,
  input  logic [2:0][31:0]  power_up,
  output logic              trigger
);
  logic               started = 1'b0;
  logic               reset_n;
EOF
  wires "$lane_outputs" gold_
  wires "$lane_outputs" idle_
  cat <<'EOF'

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;

EOF
  echo "  \`define LANE_PORTS(copy) .*, .rst_n (reset_n), .scan_en (1'b0), $(names '.NAME (copy``_NAME)' "$lane_outputs")"
  cat <<'EOF'

  lane #(.INDEX(INDEX)) gold (
    `LANE_PORTS(gold),
    .shadow_slot (shadow_slot),
    .shadow_data (shadow_data)
  );

  lane #(.INDEX(INDEX)) idle (
    `LANE_PORTS(idle),
    .shadow_slot (shadow_write ? shadow_slot : idle_slot),
    .shadow_data (shadow_write ? shadow_data : idle_data)
  );

EOF
  echo "  assign trigger = {$(names gold_NAME "$lane_outputs")}"
  echo "                   != {$(names idle_NAME "$lane_outputs")}"
  cat <<'EOF'
                || gold.u_sin.u_ram.u_a.request != idle.u_sin.u_ram.u_a.request
                || gold.u_dl.u_ram.u_a.request != idle.u_dl.u_ram.u_a.request
                || gold.u_dl.u_ram.u_b.request != idle.u_dl.u_ram.u_b.request;
endmodule
EOF
} > $out/lane_pair.sv

# registers: two copies with every output compared, the second one a mutant or given
# other read data while rcs_done is low. Every output of chirp_ctl and the update engine is a
# free input, whether regs reads it or not.
regs_compared=$regs_outputs
if grep -q trig_falling $rtl/regs.sv; then
  regs_compared+=$'\nlogic             trig_falling'
fi
{
  cat <<'EOF'
module @PAIR@
  import ramie_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
EOF
  echo "$(inputs "$regs_inputs"),"
  echo "$(inputs "$chirp_outputs"),"
  echo "$(inputs "$engine_outputs"),"
  cat <<'EOF'
  input  logic [15:0]      idle_read_data,
  output logic             trigger
);
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;

EOF
  echo "  \`define REGS_OPEN $(names '.NAME ()' "$regs_compared")"
  echo
  echo "  \`define REGS_OUTPUTS(copy) {$(names copy.NAME "$regs_compared")}"
  cat <<'EOF'

  regs gold (.*, `REGS_OPEN, .rst_n (reset_n), .scan_en (1'b0), .rcs_read_data (rcs_read_data));

  @SECOND@ second (.*, `REGS_OPEN, .rst_n (reset_n), .scan_en (1'b0), .rcs_read_data (@READ@));

  assign trigger = `REGS_OUTPUTS(gold) != `REGS_OUTPUTS(second);
endmodule
EOF
} > $out/regs_pair.in
sed 's/@PAIR@/regs_pair/; s/@SECOND@/regs/; s/@READ@/rcs_done ? rcs_read_data : idle_read_data/' \
  $out/regs_pair.in > $out/regs_pair.sv
sed 's/@PAIR@/regs_mutant_pair/; s/@SECOND@/regs_mutant/; s/@READ@/rcs_read_data/' \
  $out/regs_pair.in > $out/regs_mutant_pair.sv

# chirp_ctl in the control loop of the core: regs, the update engine, the reset synchronizers
# and the slot counter as in ramie_core, with a second chirp_ctl beside the first. The second
# copy sees the same inputs and its outputs are left open, so the loop follows the first copy
# and the comparison holds up to the first cycle in which the two differ.
{
  cat <<'EOF'
module @PAIR@
  import ramie_pkg::*;
#(
  parameter int SPACING = 0
) (
  input  logic             clk,
  input  logic             rst_n,
EOF
  echo "$(inputs "$regs_inputs"),"
  cat <<'EOF'
  input  logic             chirp_trig,
  input  logic [3:0][15:0] fetched,
  input  logic [3:0][15:0] power_up,
  output logic             trigger
);
  logic             started = 1'b0;
  logic             reset_n;
  logic             core_rst_n;
  logic             datapath_rst_n;
  logic [1:0]       slot;

EOF
  wires "$regs_outputs"
  cat <<'EOF'
  // from regs to chirp_ctl from release 1.4 on
  logic             trig_falling;
EOF
  wires "$chirp_outputs"
  wires "$engine_outputs"
  cat <<'EOF'

  logic             toggle_previous = 1'b0;
  logic [7:0]       quiet = 8'(SPACING);
  logic             spaced;
  logic             spaced_so_far = 1'b1;
  logic             helper_fault;
  logic             chirp_differs;
EOF
  control_loop
  cat <<'EOF'

  chirp_ctl gold (.*, .rst_n (core_rst_n), .core_rst_n (datapath_rst_n));

EOF
  echo "  @SECOND@ second (.*, .rst_n (core_rst_n), .core_rst_n (datapath_rst_n), $(names '.NAME ()' "$chirp_outputs"));"
  cat <<'EOF'

  // With SPACING above 1, a trace counts only while request_toggle changes at most once in
  // SPACING cycles.
  always_ff @(posedge clk) begin
    toggle_previous <= request_toggle;
    if (request_toggle != toggle_previous) begin
      quiet <= 8'd1;
    end else if (32'(quiet) < SPACING) begin
      quiet <= quiet + 8'd1;
    end
    spaced_so_far <= spaced_so_far && spaced;
  end

  assign spaced = request_toggle == toggle_previous || 32'(quiet) >= SPACING;

EOF
  echo "  \`define CHIRP_OUTPUTS(copy) {$(names copy.NAME "$chirp_outputs")}"
  cat <<'EOF'

  `define CHIRP_STATE(copy) {copy.u_trigger_sync.stage1, copy.u_trigger_sync.stage2, \
    copy.trigger_previous, copy.run_previous, copy.run_request, copy.pending, \
    copy.measure_start, copy.measuring}

  // the first copy never holds a RUN request, and the copies agree in every register
  assign helper_fault = gold.run_request || `CHIRP_STATE(gold) != `CHIRP_STATE(second);
  assign chirp_differs = helper_fault || `CHIRP_OUTPUTS(gold) != `CHIRP_OUTPUTS(second);

  assign trigger = @TRIGGER@;
endmodule
EOF
} > $out/control_pair.in
sed 's/@PAIR@/control_pair/; s/@SECOND@/chirp_ctl_mutant/;
     s/@TRIGGER@/spaced_so_far \&\& spaced \&\& chirp_differs/' $out/control_pair.in \
  > $out/control_pair.sv

# the same loop with one chirp_ctl, where the update engine's assertions must hold
sed "s/@PAIR@/engine_rules/; s/@SECOND@/chirp_ctl/;
     s/@TRIGGER@/datapath_rst_n \&\& u_upd.active \&\& (u_upd.pass_start || u_upd.table_issue\\
      \&\& (u_upd.phase != 2'd0 || u_upd.interval != 4'd0))/" $out/control_pair.in \
  > $out/engine_rules.sv

# Each lane twice in the control loop, first as ramie_core connects it and then with the
# shadow_write term of a mutated ramie_core. Only the shadow sets are compared, in the cycles
# in which a swap takes them, so the rest of each lane drops out of the model. Both copies
# load the same shadow_data, so it is a free input here and the engine's datapath and the
# reflector registers drop out too.
{
  cat <<'EOF'
module shadow_pair
  import ramie_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
EOF
  echo "$(inputs "$regs_inputs"),"
  cat <<'EOF'
  input  logic             chirp_trig,
  input  sample_t          sample,
  input  param_set_t       shadow_word,
  input  logic [3:0][15:0] fetched,
  input  logic [3:0][15:0] power_up,
  output logic             trigger
);
  logic             started = 1'b0;
  logic             reset_n;
  logic             core_rst_n;
  logic             datapath_rst_n;
  logic [1:0]       slot;
  logic [LANES-1:0] differs;
  logic [3:0]       written;
  logic             lane_fault;
  logic             loop_fault;

EOF
  wires "$regs_outputs"
  cat <<'EOF'
  // from regs to chirp_ctl from release 1.4 on
  logic             trig_falling;
EOF
  wires "$chirp_outputs"
  wires "$engine_outputs"
  control_loop
  cat <<'EOF'

  chirp_ctl u_chirp_ctl (.*, .rst_n (core_rst_n), .core_rst_n (datapath_rst_n));

  // lanes, outputs open
  `define LANE_PORTS .clk (clk), .rst_n (datapath_rst_n), .scan_en (1'b0), .slot (slot), \
    .sample (sample), .run (run), .shadow_slot (shadow_slot), .shadow_data (shadow_word), \
    .swap (swap), .swap_wait (swap_wait), .table_request (table_request[index]), \
    .table_write (table_write), .table_address (table_address), \
    .table_write_data (table_write_data), .table_done (), .table_read_data (), .sum_valid (), \
    .sum_re (), .sum_im ()

  for (genvar index = 0; index < LANES; index++) begin : lane_slot
    lane #(.INDEX(index)) gold (`LANE_PORTS, .shadow_write (@GOLD@));

    lane #(.INDEX(index)) mutant (`LANE_PORTS, .shadow_write (@MUTANT@));

    assign differs[index] = gold.shadow[0] != mutant.shadow[0]
                         || gold.shadow[1] != mutant.shadow[1]
                         || gold.shadow[2] != mutant.shadow[2];
  end

  // Lane 2 of survivor 13 also takes the words of lanes 0 and 1. Slot k of its shadow sets
  // may differ from the first write of slot k in a pass up to its own, and agrees at every
  // other time. This and the invariants of the loop make the comparison inductive.
  assign written = 4'(u_upd.shadow_lane) * 4'd3 + 4'(u_upd.shadow_slot);

  always_comb begin
    lane_fault = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (lane_slot[2].gold.shadow[k] != lane_slot[2].mutant.shadow[k]
          && !(u_upd.active && written > 4'(k) && written <= 4'(k + 6))) begin
        lane_fault = 1'b1;
      end
    end
  end

  // invariants of the loop, proved with the rest
  assign loop_fault = u_upd.active != pass_busy
                   || (swap || pass_start) && pass_busy
                   || u_upd.shadow_write != (u_upd.active && u_upd.phase == 2'd2
                                             && u_upd.interval >= 4'd6
                                             && u_upd.interval <= 4'(REFLECTORS + 5))
                   || u_upd.active && (u_upd.interval > 4'(REFLECTORS + 5) || u_upd.phase == 2'd3
                                       || written != (u_upd.interval >= 4'd6
                                                      ? u_upd.interval - 4'd6 : 4'd0));

  assign trigger = swap && differs != '0 || lane_fault || loop_fault;
endmodule
EOF
} > $out/shadow_pair.in

# A lane whose shadow sets read free values in every cycle without a swap. The entry
# registers have no reader but shadow, so a lane that sees the same sets in every swap cycle
# gives the same outputs.
{
  cat <<'EOF'
module lane_swap_pair
  import ramie_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        slot,
  input  sample_t           sample,
  input  logic              run,
  input  logic              shadow_write,
  input  logic [1:0]        shadow_slot,
  input  param_set_t        shadow_data,
  input  logic              swap,
  input  logic [1:0]        swap_wait,
  input  logic              table_request,
  input  logic              table_write,
  input  logic [8:0]        table_address,
  input  logic [31:0]       table_write_data,
  input  param_set_t [2:0]  free_shadow,
  input  logic [2:0][31:0]  fetched,
  input  logic [2:0][31:0]  power_up,
  output logic              trigger
);
  logic               started = 1'b0;
  logic               reset_n;
EOF
  wires "$lane_outputs" gold_
  wires "$lane_outputs" loose_
  cat <<'EOF'

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n & started;

EOF
  echo "  \`define LANE_PORTS(copy) .*, .rst_n (reset_n), .scan_en (1'b0), $(names '.NAME (copy``_NAME)' "$lane_outputs")"
  cat <<'EOF'

  lane #(.INDEX(INDEX)) gold (`LANE_PORTS(gold));

  lane_loose #(.INDEX(INDEX)) loose (`LANE_PORTS(loose));

EOF
  echo "  assign trigger = {$(names gold_NAME "$lane_outputs")}"
  echo "                   != {$(names loose_NAME "$lane_outputs")}"
  cat <<'EOF'
                || gold.u_sin.u_ram.u_a.request != loose.u_sin.u_ram.u_a.request
                || gold.u_dl.u_ram.u_a.request != loose.u_dl.u_ram.u_a.request
                || gold.u_dl.u_ram.u_b.request != loose.u_dl.u_ram.u_b.request;
endmodule
EOF
} > $out/lane_swap_pair.sv

# mutants of release 1.1 as written edits: number, changed diff lines, perl substitution.
# Signoff drops a reset by tying the register's reset pin off, so 100 and 103 move the register
# into an always_ff without reset, where it still takes its next value while rst_n is low.
edits=(
  # bit 2 of interval held at 0 while no pass runs
  "93|4|s/^    interval_next = interval;\n/    interval_next = {interval[3], active && interval[2], interval[1:0]};\n/m"
  # engine clock gate always open
  "96|4|s/^  assign engine_enable = pass_start .*\n/  assign engine_enable = 1'b1;\n/m"
  # shadow_slot without reset
  "100|15|s/^      shadow_slot <= 2'd0;\n//m; s/^        shadow_slot <= 2'd0;\n//m;
    s/^          shadow_slot <= 2'd0;\n        end else begin\n          shadow_slot <= shadow_slot \+ 2'd1;\n//m;
    s/^(  \/\/ RCS table access from the host\n)/  always_ff \@(posedge engine_clk) begin\n    if (pass_start) begin\n      shadow_slot <= 2'd0;\n    end else if (shadow_write) begin\n      shadow_slot <= shadow_slot == 2'd2 ? 2'd0 : shadow_slot + 2'd1;\n    end\n  end\n\n\$1/m"
  # late_read without reset
  "103|8|s/^      late_read <= 1'b0;\n//m; s/^      late_read <= late_read_next;\n//m;
    s/^(  assign reflector_read = )/  always_ff \@(posedge engine_clk) begin\n    late_read <= late_read_next;\n  end\n\n\$1/m"
  # bit 0 of REFLECTORS inverted in address_stage, so the banks are also read in interval 6
  "2|4|s/^(  assign address_stage = active && phase == 2'd1 && interval < )4'\(REFLECTORS\);\n/\${1}4'(REFLECTORS ^ 1);\n/m"
  # bit 1 inverted instead, so reflectors 4 and 5 get no RCS read
  "2-four|4|s/^(  assign address_stage = active && phase == 2'd1 && interval < )4'\(REFLECTORS\);\n/\${1}4'(REFLECTORS ^ 2);\n/m"
)
# 93, 96 and 100 survive the bench and must be equivalent at the ports; 103 is caught by
# test=resets and must be seen, which shows that the comparison is not vacuous
declare -A expected=([93]=hidden [96]=hidden [100]=hidden [103]=seen)

# Survivor 2 of release 1.1 reads the banks in a slot after the last reflector. It must be
# equivalent at the ports while the engine's inputs keep its rules, which engine_rules proves
# of the core, and its control 2-four must be seen.
declare -A engine_options=([2]="-D PASS_RULES" [2-four]="-D PASS_RULES")
declare -A method=([2]=scorr [2-four]=scorr)
expected+=([2]=hidden [2-four]=seen)

# mutants of release 1.2 in status_read of regs. 24 survives the bench of the patched RTL and
# must be equivalent at the ports of regs. Its control holds the same term at 0, which drops
# OUTPUT_CLIPPED from every STATUS read, and must be seen.
term="state != STATE_RCS"
declare -A stuck=([24]="1'b1" [24-zero]="1'b0")
expected+=([24]=hidden [24-zero]=seen)

# Survivor 91 of release 1.1 holds run_go at 1 in the clear of run_request, so a RUN rise
# during a pass starts none after it. spi_slave changes request_toggle at bit 15 of a read frame
# and at bit 47 of a write word (every 32 bits in a burst), so two changes are at least 16
# spi_sck periods apart: 800 ns at 20 MHz, 96 core_clk cycles at 120 MHz, of which the
# synchronizer can take one. 91 must be equivalent at the outputs of chirp_ctl with changes at
# least 48 cycles apart, and must be seen at 32. Its control holds run_go at 0 there.
chirp_term="!run_go"
declare -A chirp_stuck=([91]="!1'b1" [91-zero]="!1'b0" [91-close]="!1'b1")
declare -A spacing=([91]=48 [91-zero]=48 [91-close]=32)
expected+=([91]=hidden [91-zero]=seen [91-close]=seen)

# Survivor 13 of the derivative's draw (ramie9, LANES = 3) holds the shadow_lane comparison at 1
# on lane 2's shadow_write in ramie_core, so lane 2 also takes the shadow words of lanes 0 and 1.
# A pass writes lane 2 last, and no swap falls inside a pass. 13 must leave the shadow sets of
# every lane as they are in each swap cycle, and lane_swap_2 shows that a lane reads them in no
# other cycle. The control 13-one holds the comparison at 1 on lane 1 instead, so lane 1 keeps
# the words of lane 2, and must be seen.
core_term="shadow_lane == 2'(index)"
declare -A lane_stuck=([13]="(index == 2 ? 1'b1 : $core_term)" [13-one]="(index == 1 ? 1'b1 : $core_term)")
method+=([13]=scorr [13-one]=scorr)
expected+=([13]=hidden [13-one]=seen)

lanes=$(grep -oE 'LANES = [0-9]+' $rtl/ramie_pkg.sv | grep -oE '[0-9]+') || fail "LANES not found"
selected=("$@")
skipped=()
if [ ${#selected[@]} -eq 0 ]; then
  if [ "$lanes" = 2 ]; then
    selected=(93 96 100 103 2 2-four)
  else
    skipped+=("SKIP 93, 96, 100, 103, 2 and 2-four: their harness follows a pass of six reflectors, and $rtl has $lanes lanes")
  fi
  selected+=(91 91-zero 91-close)
  if grep -q status_read $rtl/regs.sv; then
    selected+=(24 24-zero)
  else
    skipped+=("SKIP 24 and 24-zero: $rtl/regs.sv has no status_read, which came with release 1.2")
  fi
  if [ "$lanes" -ge 3 ]; then
    selected+=(13 13-one)
  else
    skipped+=("SKIP 13 and 13-one: survivor 13 of the derivative mutates lane 2, and $rtl has $lanes lanes")
  fi
fi

for entry in "${edits[@]}"; do
  number=${entry%%|*}
  rest=${entry#*|}
  lines=${rest%%|*}
  substitution=${rest#*|}
  perl -0pe "s/^module upd_engine\$/module upd_engine_mutant/m; $substitution" $rtl/upd_engine.sv \
    > $out/upd_engine_$number.sv || fail "edit of mutant $number failed"
  changed=$(diff $rtl/upd_engine.sv $out/upd_engine_$number.sv | grep -c '^[<>]')
  [ "$changed" = "$lines" ] || fail "edit of mutant $number changes $changed lines, not $lines"
done

for number in "${selected[@]}"; do
  [ -n "${expected[$number]:-}" ] || fail "no edit for mutant $number"
done

# a term held at a constant: file, module, term, constant, output
stick() {
  local source=$1 name=$2 text=$3 value=$4 target=$5 count changed
  count=$(grep -oF "$text" $source | wc -l)
  [ "$count" = 1 ] || fail "'$text' found $count times in $source, not once"
  NAME="$name" TERM="$text" STUCK="$value" \
    perl -pe 's/^module \Q$ENV{NAME}\E\b/module $ENV{NAME}_mutant/; s/\Q$ENV{TERM}\E/$ENV{STUCK}/' \
    $source > $target || fail "edit of $target failed"
  changed=$(diff $source $target | grep -c '^[<>]')
  [ "$changed" = 4 ] || fail "edit of $target changes $changed lines, not 4"
}

for number in "${selected[@]}"; do
  if [ -n "${stuck[$number]:-}" ]; then
    stick $rtl/regs.sv regs "$term" "${stuck[$number]}" $out/regs_$number.sv
  fi
  if [ -n "${chirp_stuck[$number]:-}" ]; then
    stick $rtl/chirp_ctl.sv chirp_ctl "$chirp_term" "${chirp_stuck[$number]}" $out/chirp_ctl_$number.sv
  fi
  if [ -n "${lane_stuck[$number]:-}" ]; then
    stick $rtl/ramie_core.sv ramie_core "$core_term" "${lane_stuck[$number]}" $out/ramie_core_$number.sv
  fi
done

# engine_rules sees a copy of regs whose RCS lock ignores pass_busy
stick $rtl/regs.sv regs "rcs_locked = pass_busy || core_reset" "rcs_locked = core_reset" \
  $out/regs_unlocked.sv
sed 's/^module engine_rules$/module engine_rules_unlocked/; s/^  regs u_regs/  regs_mutant u_regs/' \
  $out/engine_rules.sv > $out/engine_rules_unlocked.sv

# yosys: proof model of a pair, written as an AIGER miter whose only output is trigger
model() {
  local name=$1 top=$2 files connects=$4 options=${5:-}
  files=$(echo $3)
  {
    echo "read_slang --top $top --ignore-assertions $options $files"
    echo "proc"
    echo "cd $top"
    [ -z "$connects" ] || printf '%s\n' "$connects"
    echo "cd .."
    cat <<'EOF'
opt_clean
opt -keepdc
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr %u %u
select -assert-none t:$adff t:$adffe t:$dff t:$dffe t:$aldff t:$aldffe %u %u %u %u %u %x:+[CLK] w:* %i w:clk %d
async2sync
formalff -clk2ff
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$dffsr %u %u %u %u %u %u %u
opt_expr -mux_undef
setundef -zero
techmap
opt -fast
aigmap
opt_clean
EOF
    echo "write_aiger -zinit -miter $out/$name.aig"
  } > $out/$name.ys
  yosys -q -l $out/$name.yosys.log $out/$name.ys > /dev/null 2>&1
}

# the SRAM stand-ins of both copies read the pair's shared values
shared_reads() {
  local second=$1 width=$2 copy index port
  shift 2
  for copy in gold $second; do
    index=0
    for port in "$@"; do
      echo "connect -set $copy.$port.fetched fetched[$((index * width + width - 1)):$((index * width))]"
      echo "connect -set $copy.$port.power_up power_up[$((index * width + width - 1)):$((index * width))]"
      index=$((index + 1))
    done
  done
}

# pdr for the engine, dprove (register correspondence first) for the pairs of identical copies,
# and both for survivor 2, whose copies share most registers
solve() {
  local name=$1 engine=$2 command
  case $engine in
    pdr) command="read_aiger $out/$name.aig; strash; pdr -T $seconds" ;;
    scorr) command="read_aiger $out/$name.aig; strash; scorr; pdr -T $seconds" ;;
    dprove) command="read_aiger $out/$name.aig; strash; dprove" ;;
  esac
  echo "yosys-abc -c '$command'" > $out/$name.abc.log.cmd
  timeout $((seconds + 120)) yosys-abc -c "$command" > $out/$name.abc.log 2>&1
}

verdict() {
  local log=$out/$1.abc.log
  if grep -qE '^Property proved|^Networks are equivalent' $log; then
    echo proved
  elif grep -qE 'was asserted in frame|Networks are (NOT EQUIVALENT|not equivalent)' $log; then
    echo "seen in cycle $(grep -oE 'asserted in frame [0-9]+' $log | head -1 | grep -oE '[0-9]+$')"
  else
    echo undecided
  fi
}

connects_engine=$(
  for register in m1_partial_low:partial_low m1_partial_high:partial_high m2_low:gain_low \
                  m2_high:gain_high third_base:third_base; do
    for copy in gold mutant; do
      echo "connect -port \$driver\$$copy.u_engine.${register%%:*} D ${copy}_${register##*:}"
    done
  done
  shared_reads mutant 16 u_engine.u_rcs_0.u_ram.u_a u_engine.u_rcs_1.u_ram.u_a \
    u_engine.u_rcs_2.u_ram.u_a u_engine.u_rcs_3.u_ram.u_a
  echo "opt_clean"
  echo "select -assert-none t:\$mul"
)
connects_lane=$(shared_reads idle 32 u_sin.u_ram.u_a u_dl.u_ram.u_a u_dl.u_ram.u_b)

# models
sources=$(echo $rtl/ramie_pkg.sv $(ls $rtl/*.sv | grep -v '/ramie_pkg\.sv$'))
connects_control=$(
  for index in 0 1 2 3; do
    echo "connect -set u_upd.u_rcs_$index.u_ram.u_a.fetched fetched[$((index * 16 + 15)):$((index * 16))]"
    echo "connect -set u_upd.u_rcs_$index.u_ram.u_a.power_up power_up[$((index * 16 + 15)):$((index * 16))]"
  done
)
tasks=()
for number in "${selected[@]}"; do
  if [ -n "${stuck[$number]:-}" ]; then
    model mutant_$number regs_mutant_pair \
      "$sources $out/regs_$number.sv $out/stand_ins.sv $out/regs_mutant_pair.sv" "" \
      || fail "model of mutant $number failed, see $out/mutant_$number.yosys.log"
  elif [ -n "${chirp_stuck[$number]:-}" ]; then
    model mutant_$number control_pair \
      "$sources $out/chirp_ctl_$number.sv $out/stand_ins.sv $out/control_pair.sv" \
      "$connects_control" "-G SPACING=${spacing[$number]}" \
      || fail "model of mutant $number failed, see $out/mutant_$number.yosys.log"
  elif [ -n "${lane_stuck[$number]:-}" ]; then
    gold_write=$(perl -ne 'print "$1\n" if /^ *\.shadow_write +\((.*shadow_lane.*)\),$/' $rtl/ramie_core.sv)
    mutant_write=$(perl -ne 'print "$1\n" if /^ *\.shadow_write +\((.*shadow_lane.*)\),$/' $out/ramie_core_$number.sv)
    [ "$(wc -l <<< "$gold_write")" = 1 ] && [ -n "$gold_write" ] \
      || fail "no single lane shadow_write connection in $rtl/ramie_core.sv"
    GOLD="$gold_write" MUTANT="$mutant_write" perl -pe 's/\@GOLD\@/$ENV{GOLD}/; s/\@MUTANT\@/$ENV{MUTANT}/' \
      $out/shadow_pair.in > $out/shadow_pair_$number.sv
    model mutant_$number shadow_pair "$sources $out/stand_ins.sv $out/shadow_pair_$number.sv" \
      "$connects_control" || fail "model of mutant $number failed, see $out/mutant_$number.yosys.log"
  else
    model mutant_$number engine_pair \
      "$rtl/ramie_pkg.sv $rtl/clock_gate.sv $rtl/ram_sp512x16.sv $rtl/upd_engine.sv
       $out/upd_engine_$number.sv $out/stand_ins.sv $out/engine_views.sv
       $out/engine_pair.sv" \
      "$connects_engine" "${engine_options[$number]:-}" \
      || fail "model of mutant $number failed, see $out/mutant_$number.yosys.log"
  fi
  tasks+=("mutant_$number ${method[$number]:-pdr}")
done
pairs=()
for ((index = 0; index < lanes; index++)); do
  model lane_shadow_$index lane_pair \
    "$rtl/ramie_pkg.sv $rtl/clock_gate.sv $rtl/ram_sp512x32.sv $rtl/ram_dp512x32.sv $rtl/complex_mac.sv
     $rtl/signed_mult.sv $rtl/gated_register.sv $rtl/lane.sv $out/stand_ins.sv $out/lane_pair.sv" \
    "$connects_lane" "-G INDEX=$index" || fail "lane model failed, see $out/lane_shadow_$index.yosys.log"
  tasks+=("lane_shadow_$index dprove")
  pairs+=(lane_shadow_$index)
done

# lane 2 with its shadow sets free outside swap cycles, for survivor 13
for number in "${selected[@]}"; do
  [ -n "${lane_stuck[$number]:-}" ] || continue
  perl -0pe 's/^module lane$/module lane_loose/m;
    s/^(  input  logic \[1:0\]         swap_wait,\n)/$1  input  param_set_t [2:0]   free_shadow,\n/m;
    s/^    assign shadow\[k\] = entry;\n/    assign shadow[k] = swap ? entry : free_shadow[k];\n/m' \
    $rtl/lane.sv > $out/lane_loose.sv || fail "edit of lane_loose failed"
  changed=$(diff $rtl/lane.sv $out/lane_loose.sv | grep -c '^[<>]')
  [ "$changed" = 5 ] || fail "edit of lane_loose changes $changed lines, not 5"
  [ "$(grep -cw entry $rtl/lane.sv)" = 4 ] \
    || fail "entry of $rtl/lane.sv is named on other lines than its declaration, reset, load and read"
  model lane_swap_2 lane_swap_pair \
    "$rtl/ramie_pkg.sv $rtl/clock_gate.sv $rtl/ram_sp512x32.sv $rtl/ram_dp512x32.sv $rtl/complex_mac.sv
     $rtl/signed_mult.sv $rtl/gated_register.sv $rtl/lane.sv $out/lane_loose.sv $out/stand_ins.sv
     $out/lane_swap_pair.sv" \
    "$(shared_reads loose 32 u_sin.u_ram.u_a u_dl.u_ram.u_a u_dl.u_ram.u_b)" "-G INDEX=2" \
    || fail "lane model failed, see $out/lane_swap_2.yosys.log"
  tasks+=("lane_swap_2 dprove")
  pairs+=(lane_swap_2)
  break
done
model regs_rcs regs_pair "$sources $out/stand_ins.sv $out/regs_pair.sv" "" \
  || fail "regs model failed, see $out/regs_rcs.yosys.log"
tasks+=("regs_rcs dprove")
pairs+=(regs_rcs)
model engine_rules engine_rules "$sources $out/stand_ins.sv $out/engine_rules.sv" "$connects_control" \
  || fail "model engine_rules failed, see $out/engine_rules.yosys.log"
model engine_rules_unlocked engine_rules_unlocked \
  "$sources $out/regs_unlocked.sv $out/stand_ins.sv $out/engine_rules_unlocked.sv" "$connects_control" \
  || fail "model engine_rules_unlocked failed, see $out/engine_rules_unlocked.yosys.log"
tasks+=("engine_rules pdr" "engine_rules_unlocked pdr")

# ramie_core hands shadow_slot and shadow_data only to the lanes, whose shadow_write input
# implies the engine's, and rcs_read_data only to the registers
cat > $out/core_fanout.ys <<EOF
read_slang --top ramie_core --keep-hierarchy --ignore-assertions $sources $out/stand_ins.sv
cd ramie_core
select -set lanes c:lane_slot[*].u_lane
select -assert-min 1 @lanes
select -assert-none w:shadow_slot %co1 c:* %i @lanes %d
select -assert-none @lanes w:shadow_slot %co1 %d
select -assert-none w:shadow_data %co1 c:* %i @lanes %d
select -assert-none @lanes w:shadow_data %co1 %d
select -assert-none @lanes w:shadow_write %co1 t:\$logic_and %i %co2:+[Y,shadow_write] %d
select -assert-none w:rcs_read_data %co1 c:* %i c:u_regs %d
select -assert-count 1 w:rcs_read_data %co1 c:u_regs %i
EOF
if yosys -q -l $out/core_fanout.yosys.log $out/core_fanout.ys > /dev/null 2>&1; then
  fanout=PASS
else
  fanout=FAIL
fi

# proofs, at most $threads at a time
for task in "${tasks[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  solve $task &
done
wait

echo "mutant proofs on $rtl at $(git rev-parse --short HEAD 2>/dev/null || echo unknown), logs in $out"
failed=0
for number in "${selected[@]}"; do
  result=$(verdict mutant_$number)
  seconds_used=$(grep -oE 'Time = +[0-9.]+ sec' $out/mutant_$number.abc.log | tail -1 | grep -oE '[0-9.]+')
  where="the ports of upd_engine"
  bench=" as the bench sees it"
  if [ -n "${stuck[$number]:-}" ]; then
    where="the ports of regs"
    bench=
  elif [ -n "${chirp_stuck[$number]:-}" ]; then
    where="the outputs of chirp_ctl with host requests ${spacing[$number]} cycles apart"
    bench=" with host requests ${spacing[$number]} cycles apart"
  elif [ -n "${engine_options[$number]:-}" ]; then
    where="the ports of upd_engine while its inputs keep its rules"
    bench=
  elif [ -n "${lane_stuck[$number]:-}" ]; then
    where="the shadow sets of any lane in a swap cycle of the control loop"
    bench=" at a swap"
  fi
  if [ "${expected[$number]}" = hidden ] && [ "$result" = proved ]; then
    engine=${method[$number]:-pdr}
    [ "$engine" != scorr ] || engine="scorr and pdr"
    echo "PASS $number: no difference at $where ($engine, ${seconds_used:-?} s)"
  elif [ "${expected[$number]}" = seen ] && [ "${result%% *}" = seen ]; then
    echo "PASS $number: control, $result$bench"
  else
    echo "FAIL $number: $result, expected ${expected[$number]}"
    failed=1
  fi
done
for name in "${pairs[@]}"; do
  result=$(verdict $name)
  if [ "$result" = proved ]; then
    echo "PASS $name: the qualified input is ignored while its qualifier is low"
  else
    echo "FAIL $name: $result"
    failed=1
  fi
done
result=$(verdict engine_rules)
if [ "$result" = proved ]; then
  echo "PASS engine_rules: regs and chirp_ctl keep the update engine's input rules"
else
  echo "FAIL engine_rules: $result"
  failed=1
fi
result=$(verdict engine_rules_unlocked)
if [ "${result%% *}" = seen ]; then
  echo "PASS engine_rules_unlocked: control, $result"
else
  echo "FAIL engine_rules_unlocked: $result, expected seen"
  failed=1
fi
echo "$fanout core_fanout: ramie_core connects these outputs only as the proofs assume"
[ $fanout = PASS ] || failed=1
for line in "${skipped[@]}"; do
  echo "$line"
done

if [ $failed -ne 0 ]; then
  echo "FAIL prove_mutants"
  exit 1
fi
echo "PASS prove_mutants"

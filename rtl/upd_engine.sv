module upd_engine
  import ramie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  output logic        pass_done,
  input  logic [15:0] beat_slope,

  output logic        reflector_read,
  output logic [3:0]  reflector_index,
  input  logic [3:0]  reflector_config,
  input  logic [23:0] reflector_range,
  input  logic [15:0] reflector_range_step,
  input  logic [15:0] reflector_az,
  input  logic [15:0] reflector_az_step,
  input  logic [15:0] reflector_el,
  input  logic [15:0] reflector_el_step,
  input  logic [31:0] reflector_doppler,
  input  logic [15:0] reflector_gain,
  input  logic [31:0] reflector_phase,
  input  logic [31:0] reflector_phase_step,
  input  logic        reflector_map_error,
  input  logic        reflector_range_error,

  output logic        writeback,
  output logic [3:0]  writeback_index,
  output logic [23:0] writeback_range,
  output logic [15:0] writeback_az,
  output logic [15:0] writeback_el,
  output logic [31:0] writeback_phase,
  output logic        writeback_map_error,
  output logic        writeback_range_error,

  output logic        shadow_write,
  output logic [1:0]  shadow_lane,
  output logic [1:0]  shadow_slot,
  output param_set_t  shadow_data,

  input  logic        rcs_request,
  input  logic        rcs_write,
  input  logic [10:0] rcs_address,
  input  logic [15:0] rcs_write_data,
  output logic        rcs_done,
  output logic [15:0] rcs_read_data
);

  // one reflector starts every interval of three cycles. Reflector k has its early read
  // (map cell) in phase 0 of interval k, its late read and write-back in interval k + 4 and
  // its shadow write in phase 2 of interval k + 6. Phase 2 leaves the read port to the host.
  localparam int LAST_INTERVAL = REFLECTORS + 5;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_READ,
    TABLE_DONE
  } table_state_t;

  logic        engine_clk;
  logic        phase0_clk;
  logic        phase1_clk;
  logic        phase2_clk;
  logic        address_clk;
  logic        engine_enable;
  logic        address_enable;

  logic        active;
  logic [1:0]  phase;
  logic [3:0]  interval;
  logic        active_next;
  logic [1:0]  phase_next;
  logic [3:0]  interval_next;
  logic        early_read;
  logic        late_read;
  logic        early_read_next;
  logic        late_read_next;
  logic        address_stage;
  logic        shadow_stage;
  logic [15:0] beat_slope_q;

  table_state_t table_state;
  logic        table_issue;
  logic [1:0]  table_bank;
  logic [3:0]  bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address [4];
  logic [8:0]  pass_address [4];
  logic [15:0] bank_write_data;
  logic [15:0] bank_read_data [4];
  logic [15:0] rcs_word [4];

  logic [15:0] early_az;
  logic [15:0] early_el;
  logic [2:0]  early_map;
  logic [4:0]  cell_az;
  logic [2:0]  cell_el;
  logic [3:0]  word_az_next;
  logic [1:0]  word_el_next;
  logic [10:0] fraction_az;
  logic [12:0] fraction_el;
  logic [12:0] fraction_el_late;
  logic [1:0]  parity;

  logic [15:0] p00;
  logic [15:0] p10;
  logic [15:0] p01;
  logic [15:0] p11;

  logic signed [16:0] m1_a;
  logic [12:0]        m1_b;
  logic [28:0]        m1_c;
  logic signed [23:0] m1_partial_low;
  logic signed [24:0] m1_partial_high;
  logic [28:0]        m1_c_late;
  logic signed [30:0] m1_low;
  logic signed [24:0] m1_high;
  logic [17:0]        m1_product;
  logic [15:0]        top;
  logic [15:0]        level;

  logic [15:0] m2_a;
  logic [15:0] m2_b;
  logic [31:0] m2_c;
  logic [31:0] m2_c_late;
  logic [23:0] m2_low;
  logic [23:0] m2_high;
  logic [31:0] m2_product;
  logic [31:0] beat_high;

  logic        out_of_map;
  logic [25:0] range_sum;
  logic        range_wrap;
  logic        mute;
  logic [23:0] late_range;
  logic [15:0] late_range_step;
  logic [15:0] late_gain;
  logic [8:0]  late_tap;
  logic [31:0] late_start;
  logic [31:0] late_phase_step;
  logic        late_mute;
  logic [8:0]  held_tap;
  logic [31:0] held_start;
  logic        held_mute;

  logic signed [38:0] third_base;
  logic [8:0]  shadow_tap;
  logic [31:0] shadow_inc;
  logic [31:0] shadow_third;
  logic [15:0] shadow_gain;
  logic [31:0] shadow_start;

  // clock gates
  assign engine_enable = pass_start || active || rcs_request || table_state != TABLE_IDLE;
  assign address_enable = table_issue || address_stage;

  clock_gate u_gate_engine (
    .clock_in    (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .clock_out   (engine_clk)
  );

  clock_gate u_gate_phase0 (
    .clock_in    (clk),
    .enable      (active && phase == 2'd0),
    .test_enable (scan_en),
    .clock_out   (phase0_clk)
  );

  clock_gate u_gate_phase1 (
    .clock_in    (clk),
    .enable      (active && phase == 2'd1),
    .test_enable (scan_en),
    .clock_out   (phase1_clk)
  );

  clock_gate u_gate_phase2 (
    .clock_in    (clk),
    .enable      (active && phase == 2'd2),
    .test_enable (scan_en),
    .clock_out   (phase2_clk)
  );

  clock_gate u_gate_address (
    .clock_in    (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .clock_out   (address_clk)
  );

  // pass sequence
  always_comb begin
    active_next = active;
    phase_next = phase;
    interval_next = interval;
    if (pass_start) begin
      active_next = 1'b1;
      phase_next = 2'd0;
      interval_next = 4'd0;
    end else if (active) begin
      if (phase == 2'd2) begin
        phase_next = 2'd0;
        interval_next = interval + 4'd1;
        if (interval == 4'(LAST_INTERVAL)) begin
          active_next = 1'b0;
        end
      end else begin
        phase_next = phase + 2'd1;
      end
    end
  end

  assign early_read_next = active_next
                        && phase_next == 2'd0
                        && interval_next < 4'(REFLECTORS);
  assign late_read_next = active_next
                       && phase_next == 2'd1
                       && interval_next >= 4'd4
                       && interval_next < 4'(REFLECTORS + 4);
  assign address_stage = active && phase == 2'd1 && interval < 4'(REFLECTORS);
  assign shadow_stage = active
                     && phase == 2'd1
                     && interval >= 4'd6
                     && interval <= 4'(LAST_INTERVAL);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
      interval <= 4'd0;
      early_read <= 1'b0;
      late_read <= 1'b0;
      reflector_index <= 4'd0;
      beat_slope_q <= 16'd0;
    end else begin
      active <= active_next;
      phase <= phase_next;
      interval <= interval_next;
      early_read <= early_read_next;
      late_read <= late_read_next;
      if (early_read_next) begin
        reflector_index <= interval_next;
      end else if (late_read_next) begin
        reflector_index <= interval_next - 4'd4;
      end
      if (early_read && interval == 4'd0) begin
        beat_slope_q <= beat_slope;
      end
    end
  end

  assign reflector_read = early_read || late_read;

  // write-back, shadow bus and end of pass
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback <= 1'b0;
      writeback_index <= 4'd0;
      shadow_write <= 1'b0;
      shadow_lane <= 2'd0;
      shadow_slot <= 2'd0;
      pass_done <= 1'b0;
    end else begin
      writeback <= late_read;
      shadow_write <= shadow_stage;
      pass_done <= shadow_stage && interval == 4'(LAST_INTERVAL);

      if (pass_start) begin
        writeback_index <= 4'd0;
      end else if (writeback) begin
        writeback_index <= writeback_index + 4'd1;
      end

      if (pass_start) begin
        shadow_lane <= 2'd0;
        shadow_slot <= 2'd0;
      end else if (shadow_write) begin
        if (shadow_slot == 2'd2) begin
          shadow_lane <= shadow_lane + 2'd1;
          shadow_slot <= 2'd0;
        end else begin
          shadow_slot <= shadow_slot + 2'd1;
        end
      end
    end
  end

  // RCS table access from the host
  assign table_issue = rcs_request && table_state == TABLE_IDLE;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      table_bank <= 2'd0;
      rcs_done <= 1'b0;
    end else begin
      rcs_done <= table_state == TABLE_READ;
      case (table_state)
        TABLE_IDLE: begin
          if (table_issue) begin
            table_state <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: table_state <= TABLE_READ;
        TABLE_READ: table_state <= TABLE_DONE;
        default: table_state <= TABLE_IDLE;
      endcase
      if (table_issue) begin
        table_bank <= {rcs_address[5], rcs_address[0]};
      end
    end
  end

  assign rcs_read_data = rcs_word[table_bank];

  // RCS banks
  // the four points of a cell lie in the four banks {e[0], a[0]}, each at its own word, and
  // an odd cell finds its next neighbour in the next word of the even bank
  assign cell_az = early_az[15:11];
  assign cell_el = early_el[15:13];
  assign word_az_next = cell_az[4:1] + 4'd1;
  assign word_el_next = cell_el[2:1] + 2'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : bank_word
    logic [3:0] word_az;
    logic [1:0] word_el;

    assign word_az = cell_az[0] && !bank[0] ? word_az_next : cell_az[4:1];
    assign word_el = cell_el[0] && !bank[1] ? word_el_next : cell_el[2:1];
    assign pass_address[bank] = {early_map, word_el, word_az};
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (table_issue) begin
          bank_enable[bank] <= {rcs_address[5], rcs_address[0]} == 2'(bank);
        end else begin
          bank_enable[bank] <= address_stage;
        end
      end
      bank_write <= table_issue && rcs_write;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_address[bank] <= 9'd0;
      end
      bank_write_data <= 16'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (table_issue) begin
          bank_address[bank] <= {rcs_address[10:6], rcs_address[4:1]};
        end else begin
          bank_address[bank] <= pass_address[bank];
        end
      end
      bank_write_data <= rcs_write_data;
    end
  end

  ram_sp512x16 u_rcs_0 (
    .clk          (engine_clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write),
    .address      (bank_address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  ram_sp512x16 u_rcs_1 (
    .clk          (engine_clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write),
    .address      (bank_address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  ram_sp512x16 u_rcs_2 (
    .clk          (engine_clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write),
    .address      (bank_address[2]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  ram_sp512x16 u_rcs_3 (
    .clk          (engine_clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write),
    .address      (bank_address[3]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  // read registers at the macro pins
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        rcs_word[bank] <= 16'd0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        rcs_word[bank] <= bank_read_data[bank];
      end
    end
  end

  // early read: map cell and fractions
  always_ff @(posedge phase0_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_az <= 16'd0;
      early_el <= 16'd0;
      early_map <= 3'd0;
      fraction_az <= 11'd0;
      fraction_el <= 13'd0;
      fraction_el_late <= 13'd0;
      parity <= 2'd0;
    end else begin
      early_az <= reflector_az;
      early_el <= reflector_el;
      early_map <= reflector_config[3:1];
      fraction_az <= early_az[10:0];
      fraction_el <= early_el[12:0];
      fraction_el_late <= fraction_el;
      parity <= {early_el[13], early_az[11]};
    end
  end

  assign p00 = rcs_word[{parity[1], parity[0]}];
  assign p10 = rcs_word[{parity[1], !parity[0]}];
  assign p01 = rcs_word[{!parity[1], parity[0]}];
  assign p11 = rcs_word[{!parity[1], !parity[0]}];

  // interpolation multiplier: top and bottom across azimuth, then v across elevation,
  // each as (a * b + (c << shift)) so that the row value needs no separate adder. The
  // product leaves three cycles after its operands, and the vertical difference is formed
  // at the operand register so that v still enters in the phase 0 after its rows.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_a <= 17'sd0;
      m1_b <= 13'd0;
      m1_c <= 29'd0;
      m1_partial_low <= 24'sd0;
      m1_partial_high <= 25'sd0;
      m1_c_late <= 29'd0;
      m1_low <= 31'sd0;
      m1_high <= 25'sd0;
      m1_product <= 18'd0;
    end else begin
      case (phase)
        2'd1: begin
          m1_a <= $signed({1'b0, p10}) - $signed({1'b0, p00});
          m1_b <= {2'b00, fraction_az};
          m1_c <= {2'b00, p00, 11'd0};
        end
        2'd2: begin
          m1_a <= $signed({1'b0, p11}) - $signed({1'b0, p01});
          m1_b <= {2'b00, fraction_az};
          m1_c <= {2'b00, p01, 11'd0};
        end
        default: begin
          m1_a <= $signed({1'b0, m1_product[15:0]}) - $signed({1'b0, top});
          m1_b <= fraction_el_late;
          m1_c <= {top, 13'd0};
        end
      endcase

      m1_partial_low <= m1_a * $signed({1'b0, m1_b[5:0]});
      m1_partial_high <= m1_a * $signed({1'b0, m1_b[12:6]});
      m1_c_late <= m1_c;

      m1_low <= 31'(m1_partial_low) + $signed({2'b00, m1_c_late});
      m1_high <= m1_partial_high;

      m1_product <= 18'((m1_low + (31'(m1_high) <<< 6)) >>> 11);
    end
  end

  always_ff @(posedge phase2_clk or negedge rst_n) begin
    if (!rst_n) begin
      top <= 16'd0;
    end else begin
      top <= m1_product[15:0];
    end
  end

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 16'd0;
    end else begin
      level <= m1_product[17:2];
    end
  end

  // late read: mute, write-back and the fields of the shadow set
  assign out_of_map = reflector_az[15:11] == 5'd31 || reflector_el[15:13] == 3'd7;
  assign mute = !reflector_config[0]
             || out_of_map
             || reflector_map_error
             || reflector_range_error;

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_az <= 16'd0;
      writeback_el <= 16'd0;
      writeback_map_error <= 1'b0;
      late_range <= 24'd0;
      late_range_step <= 16'd0;
      late_gain <= 16'd0;
      late_tap <= 9'd0;
      late_start <= 32'd0;
      late_phase_step <= 32'd0;
      late_mute <= 1'b0;
      held_tap <= 9'd0;
      held_start <= 32'd0;
      held_mute <= 1'b0;
    end else begin
      writeback_az <= reflector_az + reflector_az_step;
      writeback_el <= reflector_el + reflector_el_step;
      writeback_map_error <= out_of_map;
      late_range <= reflector_range;
      late_range_step <= reflector_range_step;
      late_gain <= reflector_gain;
      late_tap <= reflector_range[23:15];
      late_start <= reflector_phase;
      late_phase_step <= reflector_phase_step;
      late_mute <= mute;
      held_tap <= late_tap;
      held_start <= late_start;
      held_mute <= late_mute || range_wrap;
    end
  end

  // The range and phase advances are added behind the late-read registers, in the
  // write-back cycle, because the register file's read multiplexer leaves too little of the
  // read cycle for a wide add (-0.48 ns at the slow corner after placement).
  assign range_sum = {2'b00, late_range} + {{10{late_range_step[15]}}, late_range_step};
  assign range_wrap = range_sum[25:24] != 2'b00;
  assign writeback_range = range_sum[23:0];
  assign writeback_range_error = range_wrap;
  assign writeback_phase = late_start + late_phase_step;

  // gain and beat multiplier: RANGE[23:8] * BEAT_SLOPE + DOPPLER, then
  // RANGE[7:0] * BEAT_SLOPE, then v * GAIN
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_a <= 16'd0;
      m2_b <= 16'd0;
      m2_c <= 32'd0;
      m2_c_late <= 32'd0;
      m2_low <= 24'd0;
      m2_high <= 24'd0;
      m2_product <= 32'd0;
    end else begin
      case (phase)
        2'd1: begin
          m2_a <= reflector_range[23:8];
          m2_b <= beat_slope_q;
          m2_c <= reflector_doppler;
        end
        2'd2: begin
          m2_a <= {8'd0, late_range[7:0]};
          m2_b <= beat_slope_q;
          m2_c <= 32'd0;
        end
        default: begin
          m2_a <= level;
          m2_b <= late_gain;
          m2_c <= 32'd0;
        end
      endcase
      m2_low <= m2_a * m2_b[7:0];
      m2_high <= m2_a * m2_b[15:8];
      m2_c_late <= m2_c;
      m2_product <= 32'(m2_low) + (32'(m2_high) << 8) + m2_c_late;
    end
  end

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_high <= 32'd0;
    end else begin
      beat_high <= m2_product;
    end
  end

  // inc = DOPPLER + beat, then third = (inc * 21846) >>> 16 with 21846 = 85 * 257 + 1
  always_ff @(posedge phase2_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_inc <= 32'd0;
    end else begin
      shadow_inc <= beat_high + {16'd0, m2_product[23:8]};
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      third_base <= 39'sd0;
    end else begin
      third_base <= $signed(shadow_inc) * 39'sd85;
    end
  end

  always_ff @(posedge phase1_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_third <= 32'd0;
    end else begin
      shadow_third <= 32'(((48'(third_base) <<< 8)
                         + 48'(third_base)
                         + 48'($signed(shadow_inc))) >>> 16);
    end
  end

  always_ff @(posedge phase0_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_tap <= 9'd0;
      shadow_gain <= 16'd0;
      shadow_start <= 32'd0;
    end else begin
      shadow_tap <= held_tap;
      shadow_gain <= held_mute ? 16'd0 : {1'b0, m2_product[31:17]};
      shadow_start <= held_start;
    end
  end

  assign shadow_data = '{
    tap:   shadow_tap,
    inc:   shadow_inc,
    third: shadow_third,
    gain:  shadow_gain,
    start: shadow_start
  };

  // a pass never starts over a running one, and a host RCS access can only begin in the
  // first cycle of a pass, before the pass reaches the banks
  assert property (@(posedge clk) disable iff (!rst_n) !(pass_start && active));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(table_issue && active && (phase != 2'd0 || interval != 4'd0)));

endmodule

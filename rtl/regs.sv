module regs
  import ramie_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [14:0] request_address,
  input  logic [31:0] request_data,
  output logic        answer_toggle,
  output logic        answer_refused,
  output logic [31:0] answer_data,

  output logic        run,
  output logic        core_reset,
  output logic        adc_reset,
  output logic        dac_reset,
  output logic [4:0]  output_shift,
  output logic [15:0] beat_slope,

  input  logic [3:0]  fifo_error,
  input  logic        adc_fifo_running,
  input  logic        dac_fifo_running,

  input  logic        pass_busy,
  input  logic        swap,
  input  logic        overrun,
  input  logic        update_cycles_valid,
  input  logic [7:0]  update_cycles,

  input  logic        reflector_read,
  input  logic [3:0]  reflector_index,
  output logic [3:0]  reflector_config,
  output logic [23:0] reflector_range,
  output logic [15:0] reflector_range_step,
  output logic [15:0] reflector_az,
  output logic [15:0] reflector_az_step,
  output logic [15:0] reflector_el,
  output logic [15:0] reflector_el_step,
  output logic [31:0] reflector_doppler,
  output logic [15:0] reflector_gain,
  output logic [31:0] reflector_phase,
  output logic [31:0] reflector_phase_step,
  output logic        reflector_map_error,
  output logic        reflector_range_error,

  input  logic        writeback,
  input  logic [3:0]  writeback_index,
  input  logic [23:0] writeback_range,
  input  logic [15:0] writeback_az,
  input  logic [15:0] writeback_el,
  input  logic [31:0] writeback_phase,
  input  logic        writeback_map_error,
  input  logic        writeback_range_error,

  output logic [LANES-1:0] table_request,
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic [LANES-1:0] table_done,
  input  logic [31:0] table_read_data [LANES],

  output logic        rcs_request,
  output logic        rcs_write,
  output logic [10:0] rcs_address,
  output logic [15:0] rcs_write_data,
  input  logic        rcs_done,
  input  logic [15:0] rcs_read_data
);

  localparam logic [31:0] ID_VALUE = {16'h5254, 8'h01, 8'(LANES)};

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_SINE,
    STATE_RCS
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        held_write;
  logic [14:0] held_address;
  logic [31:0] held_data;

  logic        is_global;
  logic        is_reflector;
  logic        is_sine;
  logic        is_rcs;
  logic [3:0]  request_reflector;
  logic [3:0]  request_field;
  logic [2:0]  request_lane;
  logic        execute;
  logic        global_write;
  logic        reflector_write;
  logic        sine_locked;
  logic        rcs_locked;
  logic        refuse;
  logic        finish;
  logic        answer_load;
  logic [31:0] global_value;
  logic [31:0] field_value;
  logic [31:0] read_value;
  logic [31:0] table_word;

  logic [5:0]  status_sticky;
  logic [5:0]  status_clear;
  logic [7:0]  overrun_count;
  logic [15:0] chirp_count;
  logic [7:0]  update_cycles_q;
  logic [REFLECTORS-1:0] map_error;
  logic [REFLECTORS-1:0] range_error;
  logic [REFLECTORS-1:0] map_error_clear;
  logic [REFLECTORS-1:0] range_error_clear;
  logic [REFLECTORS-1:0] map_error_next;
  logic [REFLECTORS-1:0] range_error_next;
  logic [REFLECTORS-1:0] map_error_at_start;
  logic [REFLECTORS-1:0] range_error_at_start;
  logic [REFLECTORS-1:0] read_select;
  logic [REFLECTORS-1:0] advance;

  logic [3:0]  bank_config [REFLECTORS];
  logic [23:0] bank_range [REFLECTORS];
  logic [15:0] bank_range_step [REFLECTORS];
  logic [15:0] bank_az [REFLECTORS];
  logic [15:0] bank_az_step [REFLECTORS];
  logic [15:0] bank_el [REFLECTORS];
  logic [15:0] bank_el_step [REFLECTORS];
  logic [31:0] bank_doppler [REFLECTORS];
  logic [15:0] bank_gain [REFLECTORS];
  logic [31:0] bank_phase [REFLECTORS];
  logic [31:0] bank_phase_step [REFLECTORS];

  // host request from spi_slave, held there while its toggle crosses
  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign request_new = request_sync != request_seen;

  gated_register #(48) u_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (request_new && state == STATE_IDLE),
    .data_in  ({request_write, request_address, request_data}),
    .data_out ({held_write, held_address, held_data})
  );

  // address decode
  assign request_reflector = held_address[7:4];
  assign request_field = held_address[3:0];
  assign request_lane = held_address[11:9];
  assign is_global = held_address[14:4] == 11'd0 && held_address[3:0] <= 4'd8;
  assign is_reflector = held_address[14:8] == 7'd1
                     && request_reflector < 4'(REFLECTORS)
                     && request_field <= 4'd10;
  assign is_sine = held_address[14:12] == 3'b001 && request_lane < 3'(LANES);
  assign is_rcs = held_address[14:11] == 4'b0100;

  // a reflector write waits while a pass runs, and a reflector read waits for a cycle in
  // which the pass leaves the read port free. Tables refuse while they are in use or while
  // the logic behind them is in reset.
  assign execute = state == STATE_EXECUTE;
  assign sine_locked = run || core_reset;
  assign rcs_locked = pass_busy || core_reset;
  assign global_write = execute && held_write && is_global;
  assign reflector_write = execute && held_write && is_reflector && !pass_busy;
  assign refuse = execute && ((is_sine && sine_locked) || (is_rcs && rcs_locked));

  always_comb begin
    finish = 1'b0;
    case (state)
      STATE_EXECUTE: begin
        if (is_reflector) begin
          finish = held_write ? !pass_busy : !reflector_read;
        end else if (is_sine || is_rcs) begin
          finish = refuse;
        end else begin
          finish = 1'b1;
        end
      end
      STATE_SINE: finish = |(table_done & table_request);
      STATE_RCS: finish = rcs_done;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request_seen <= 1'b0;
      answer_toggle <= 1'b0;
      table_request <= '0;
      rcs_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_new) begin
            request_seen <= request_sync;
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (finish) begin
            state <= STATE_IDLE;
          end else if (is_sine) begin
            for (int lane = 0; lane < LANES; lane++) begin
              table_request[lane] <= request_lane == 3'(lane);
            end
            state <= STATE_SINE;
          end else if (is_rcs) begin
            rcs_request <= 1'b1;
            state <= STATE_RCS;
          end
        end
        STATE_SINE: begin
          if (finish) begin
            table_request <= '0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (finish) begin
            rcs_request <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
      if (finish) begin
        answer_toggle <= request_seen;
      end
    end
  end

  assign table_write = held_write;
  assign table_address = held_address[8:0];
  assign table_write_data = held_data;
  assign rcs_write = held_write;
  assign rcs_address = held_address[10:0];
  assign rcs_write_data = held_data[15:0];

  // read answer
  always_comb begin
    case (held_address[3:0])
      4'd0: global_value = ID_VALUE;
      4'd1: global_value = {28'd0, dac_reset, adc_reset, core_reset, run};
      4'd2: global_value = {27'd0, output_shift};
      4'd3: global_value = {16'd0, beat_slope};
      4'd4: global_value = {21'd0, dac_fifo_running, adc_fifo_running, pass_busy, 2'd0,
                            status_sticky};
      4'd5: global_value = {24'd0, overrun_count};
      4'd6: global_value = {16'd0, chirp_count};
      4'd7: global_value = {16'(range_error), 16'(map_error)};
      default: global_value = {24'd0, update_cycles_q};
    endcase
  end

  always_comb begin
    case (request_field)
      4'd0: field_value = {28'd0, reflector_config};
      4'd1: field_value = {8'd0, reflector_range};
      4'd2: field_value = {16'd0, reflector_range_step};
      4'd3: field_value = {16'd0, reflector_az};
      4'd4: field_value = {16'd0, reflector_az_step};
      4'd5: field_value = {16'd0, reflector_el};
      4'd6: field_value = {16'd0, reflector_el_step};
      4'd7: field_value = reflector_doppler;
      4'd8: field_value = {16'd0, reflector_gain};
      4'd9: field_value = reflector_phase;
      default: field_value = reflector_phase_step;
    endcase
  end

  always_comb begin
    table_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (table_request[lane]) begin
        table_word = table_read_data[lane];
      end
    end
  end

  always_comb begin
    case (state)
      STATE_SINE: read_value = table_word;
      STATE_RCS: read_value = {16'd0, rcs_read_data};
      default: begin
        if (is_global) begin
          read_value = global_value;
        end else if (is_reflector) begin
          read_value = field_value;
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  assign answer_load = finish && !held_write;

  gated_register #(33) u_answer (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (answer_load),
    .data_in  ({refuse, read_value}),
    .data_out ({answer_refused, answer_data})
  );

  // global registers
  assign status_clear = global_write && held_address[3:0] == 4'd4 ? held_data[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      core_reset <= 1'b0;
      adc_reset <= 1'b0;
      dac_reset <= 1'b0;
      output_shift <= 5'd13;
      beat_slope <= 16'd0;
      status_sticky <= 6'd0;
      overrun_count <= 8'd0;
      chirp_count <= 16'd0;
      update_cycles_q <= 8'd0;
    end else begin
      if (global_write && held_address[3:0] == 4'd1) begin
        {dac_reset, adc_reset, core_reset, run} <= held_data[3:0];
      end
      if (global_write && held_address[3:0] == 4'd2) begin
        output_shift <= held_data[4:0];
      end
      if (global_write && held_address[3:0] == 4'd3) begin
        beat_slope <= held_data[15:0];
      end

      // an event in the clearing cycle stays set
      status_sticky <= (status_sticky & ~status_clear) | {refuse, overrun, fifo_error};

      // a write clears the count, and an overrun in the same cycle is counted after it
      if (global_write && held_address[3:0] == 4'd5) begin
        overrun_count <= {7'd0, overrun};
      end else if (overrun && overrun_count != 8'hff) begin
        overrun_count <= overrun_count + 8'd1;
      end

      if (swap) begin
        chirp_count <= chirp_count + 16'd1;
      end
      if (update_cycles_valid) begin
        update_cycles_q <= update_cycles;
      end
    end
  end

  // reflector flags
  assign map_error_clear = global_write && held_address[3:0] == 4'd7
                         ? held_data[REFLECTORS-1:0]
                         : '0;
  assign range_error_clear = global_write && held_address[3:0] == 4'd7
                           ? held_data[16 +: REFLECTORS]
                           : '0;

  assign map_error_next = (map_error & ~map_error_clear)
                        | (advance & {REFLECTORS{writeback_map_error}});
  assign range_error_next = (range_error & ~range_error_clear)
                          | (advance & {REFLECTORS{writeback_range_error}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_error <= '0;
      range_error <= '0;
    end else begin
      map_error <= map_error_next;
      range_error <= range_error_next;
    end
  end

  // the pass mutes by the flags as they stand at its start, with a clear in the swap
  // cycle seen, although the host may clear them at any time
  gated_register #(2 * REFLECTORS) u_flags_at_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (!pass_busy),
    .data_in  ({range_error_next, map_error_next}),
    .data_out ({range_error_at_start, map_error_at_start})
  );

  // reflector registers, one clock gate per field
  for (genvar r = 0; r < REFLECTORS; r++) begin : reflector
    logic [10:0] field_write;

    assign advance[r] = writeback && writeback_index == 4'(r);
    assign field_write = reflector_write && request_reflector == 4'(r)
                       ? 11'd1 << request_field
                       : 11'd0;

    gated_register #(4) u_config (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[0]),
      .data_in  (held_data[3:0]),
      .data_out (bank_config[r])
    );

    gated_register #(24) u_range (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[1] || advance[r]),
      .data_in  (writeback ? writeback_range : held_data[23:0]),
      .data_out (bank_range[r])
    );

    gated_register #(16) u_range_step (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[2]),
      .data_in  (held_data[15:0]),
      .data_out (bank_range_step[r])
    );

    gated_register #(16) u_az (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[3] || advance[r]),
      .data_in  (writeback ? writeback_az : held_data[15:0]),
      .data_out (bank_az[r])
    );

    gated_register #(16) u_az_step (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[4]),
      .data_in  (held_data[15:0]),
      .data_out (bank_az_step[r])
    );

    gated_register #(16) u_el (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[5] || advance[r]),
      .data_in  (writeback ? writeback_el : held_data[15:0]),
      .data_out (bank_el[r])
    );

    gated_register #(16) u_el_step (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[6]),
      .data_in  (held_data[15:0]),
      .data_out (bank_el_step[r])
    );

    gated_register #(32) u_doppler (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[7]),
      .data_in  (held_data),
      .data_out (bank_doppler[r])
    );

    gated_register #(16) u_gain (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[8]),
      .data_in  (held_data[15:0]),
      .data_out (bank_gain[r])
    );

    gated_register #(32) u_phase (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[9] || advance[r]),
      .data_in  (writeback ? writeback_phase : held_data),
      .data_out (bank_phase[r])
    );

    gated_register #(32) u_phase_step (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .enable   (field_write[10]),
      .data_in  (held_data),
      .data_out (bank_phase_step[r])
    );
  end

  // read port, shared by the update pass and the host
  always_comb begin
    for (int r = 0; r < REFLECTORS; r++) begin
      read_select[r] = reflector_read ? reflector_index == 4'(r) : request_reflector == 4'(r);
    end
  end

  always_comb begin
    reflector_config = '0;
    reflector_range = '0;
    reflector_range_step = '0;
    reflector_az = '0;
    reflector_az_step = '0;
    reflector_el = '0;
    reflector_el_step = '0;
    reflector_doppler = '0;
    reflector_gain = '0;
    reflector_phase = '0;
    reflector_phase_step = '0;
    for (int r = 0; r < REFLECTORS; r++) begin
      reflector_config |= bank_config[r] & {4{read_select[r]}};
      reflector_range |= bank_range[r] & {24{read_select[r]}};
      reflector_range_step |= bank_range_step[r] & {16{read_select[r]}};
      reflector_az |= bank_az[r] & {16{read_select[r]}};
      reflector_az_step |= bank_az_step[r] & {16{read_select[r]}};
      reflector_el |= bank_el[r] & {16{read_select[r]}};
      reflector_el_step |= bank_el_step[r] & {16{read_select[r]}};
      reflector_doppler |= bank_doppler[r] & {32{read_select[r]}};
      reflector_gain |= bank_gain[r] & {16{read_select[r]}};
      reflector_phase |= bank_phase[r] & {32{read_select[r]}};
      reflector_phase_step |= bank_phase_step[r] & {32{read_select[r]}};
    end
  end

  assign reflector_map_error = |(map_error_at_start & read_select);
  assign reflector_range_error = |(range_error_at_start & read_select);

  // the pass writes back only while it runs and the host only while none runs, and SPI
  // words come far enough apart that a request never finds the previous one unfinished
  assert property (@(posedge clk) disable iff (!rst_n) !(writeback && reflector_write));
  assert property (@(posedge clk) disable iff (!rst_n) !(request_new && state != STATE_IDLE));

endmodule

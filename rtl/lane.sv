module lane
  import ramie_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         slot,
  input  sample_t            sample,
  input  logic               run,
  input  logic               shadow_write,
  input  logic [1:0]         shadow_slot,
  input  param_set_t         shadow_data,
  input  logic               swap,
  input  logic [1:0]         swap_wait,
  input  logic               table_request,
  input  logic               table_write,
  input  logic [8:0]         table_address,
  input  logic [31:0]        table_write_data,
  output logic               table_done,
  output logic [31:0]        table_read_data,
  output logic               sum_valid,
  output logic signed [30:0] sum_re,
  output logic signed [30:0] sum_im
);

  localparam int SLOTS = 3;

  logic [1:0]  slot_q;
  sample_t     sample_q;
  logic        live_period;
  logic [8:1]  live_pipe;

  logic        lane_clk;
  logic        lane_enable;
  logic        active_clk;

  param_set_t  shadow [SLOTS];
  logic [8:0]  active_tap [SLOTS];
  logic [31:0] active_inc [SLOTS];
  logic [15:0] active_gain [SLOTS];
  logic [8:0]  tap_select;
  logic [31:0] inc_select;
  logic [15:0] gain_select;
  logic [31:0] restart_step [SLOTS];
  logic [31:0] restart_phase [SLOTS];
  logic [31:0] phase_ring [SLOTS];

  logic        table_start;
  logic        table_busy;
  logic        table_wait;
  logic [1:0]  table_step;

  logic        sine_enable;
  logic        sine_write;
  logic [8:0]  sine_address;
  logic [31:0] sine_write_data;
  logic [31:0] sine_read_data;
  logic [31:0] sine_data;
  logic [1:0]  quadrant_delay [1:3];
  logic [15:0] gain_delay [1:4];
  logic [8:0]  tap_delay [1:2];

  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [15:0] cosine_next;
  logic signed [15:0] sine_next;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;

  logic [8:0]  write_pointer;
  logic        line_write;
  sample_t     write_data;
  logic        bypass_next;
  logic        line_read;
  logic [8:0]  line_address;
  logic [31:0] line_read_data;
  logic [7:0]  unused_line_bits;
  sample_t     line_data;
  logic [3:1]  bypass_delay;
  sample_t     delayed_sample;

  logic signed [29:0] mac_re;
  logic signed [29:0] mac_im;

  // input registers, cycle 0 is the slot-0 input cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd2;
      sample_q <= '0;
      live_period <= 1'b0;
    end else begin
      slot_q <= slot;
      if (slot == 2'd0) begin
        sample_q <= sample;
        live_period <= run;
      end
    end
  end

  // RUN of each sample, carried along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_pipe <= '0;
    end else begin
      live_pipe <= {live_pipe[7:1], live_period};
    end
  end

  // lane clock gate
  // The gate stays open until the last product of a running sample is summed, and for a
  // pending sine-table access, which only happens while the lane is stopped.
  assign lane_enable = live_period
                    || (|live_pipe[7:1])
                    || table_request
                    || table_busy;

  clock_gate u_lane_gate (
    .clock_in    (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clock_out   (lane_clk)
  );

  // shadow sets
  for (genvar k = 0; k < SLOTS; k++) begin : shadow_bank
    logic       entry_clk;
    param_set_t entry;

    clock_gate u_shadow_gate (
      .clock_in    (clk),
      .enable      (shadow_write && shadow_slot == 2'(k)),
      .test_enable (scan_en),
      .clock_out   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= shadow_data;
      end
    end

    assign shadow[k] = entry;
  end

  // active sets, loaded at the swap
  clock_gate u_active_gate (
    .clock_in    (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .clock_out   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        active_tap[k] <= '0;
        active_inc[k] <= '0;
        active_gain[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        active_tap[k] <= shadow[k].tap;
        active_inc[k] <= shadow[k].inc;
        active_gain[k] <= shadow[k].gain;
      end
    end
  end

  always_comb begin
    case (slot_q)
      2'd1: begin
        tap_select = active_tap[1];
        inc_select = active_inc[1];
        gain_select = active_gain[1];
      end
      2'd2: begin
        tap_select = active_tap[2];
        inc_select = active_inc[2];
        gain_select = active_gain[2];
      end
      default: begin
        tap_select = active_tap[0];
        inc_select = active_inc[0];
        gain_select = active_gain[0];
      end
    endcase
  end

  // restart phase: start plus the slot wait in thirds of the increment
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      case (swap_wait)
        2'd1: restart_step[k] = shadow[k].third;
        2'd2: restart_step[k] = shadow[k].third << 1;
        default: restart_step[k] = '0;
      endcase
      restart_phase[k] = shadow[k].start + restart_step[k];
    end
  end

  // phase accumulator
  // The three phases rotate through one adder in step with the slot counter, so the head
  // always belongs to the reflector of the current slot. The phases advance in every
  // sample period whatever RUN is, so the ring stays on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        phase_ring[k] <= '0;
      end
    end else if (swap) begin
      for (int k = 0; k < SLOTS; k++) begin
        phase_ring[k] <= restart_phase[k];
      end
    end else begin
      phase_ring[0] <= phase_ring[1];
      phase_ring[1] <= phase_ring[2];
      phase_ring[2] <= phase_ring[0] + inc_select;
    end
  end

  // sine-table access from the registers
  // A request is taken once the last running sample has left the select stage. After
  // table_done the request must be seen low before the next one is taken.
  assign table_busy = (|table_step) || table_done;
  assign table_start = table_request
                    && !table_busy
                    && !table_wait
                    && !live_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_step <= '0;
      table_done <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      table_step <= {table_step[0], table_start};
      table_done <= table_step[1];
      if (table_done) begin
        table_wait <= 1'b1;
      end else if (!table_request) begin
        table_wait <= 1'b0;
      end
    end
  end

  assign table_read_data = sine_data;

  // select stage, cycle 1 for slot 0 and cycle 1 + s for slot s
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_enable <= 1'b0;
      sine_write <= 1'b0;
      sine_address <= '0;
      sine_write_data <= '0;
      quadrant_delay[1] <= '0;
      gain_delay[1] <= '0;
      tap_delay[1] <= '0;
      quadrant_delay[2] <= '0;
      quadrant_delay[3] <= '0;
      gain_delay[2] <= '0;
      gain_delay[3] <= '0;
      gain_delay[4] <= '0;
      tap_delay[2] <= '0;
    end else begin
      sine_enable <= live_period || table_start;
      sine_write <= table_start && table_write;
      sine_address <= live_period ? phase_ring[0][29:21] : table_address;
      sine_write_data <= table_write_data;
      quadrant_delay[1] <= phase_ring[0][31:30];
      gain_delay[1] <= gain_select;
      tap_delay[1] <= tap_select;
      quadrant_delay[2] <= quadrant_delay[1];
      quadrant_delay[3] <= quadrant_delay[2];
      gain_delay[2] <= gain_delay[1];
      gain_delay[3] <= gain_delay[2];
      gain_delay[4] <= gain_delay[3];
      tap_delay[2] <= tap_delay[1];
    end
  end

  ram_sp512x32 u_sin (
    .clk          (lane_clk),
    .enable       (sine_enable),
    .write_enable (sine_write),
    .address      (sine_address),
    .write_data   (sine_write_data),
    .read_data    (sine_read_data)
  );

  // table read register, cycle 3
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_data <= '0;
    end else begin
      sine_data <= sine_read_data;
    end
  end

  // quadrant unfold, cycle 4
  assign table_cos = sine_data[15:0];
  assign table_sin = sine_data[31:16];

  always_comb begin
    case (quadrant_delay[3])
      2'd1: begin
        cosine_next = -table_sin;
        sine_next = table_cos;
      end
      2'd2: begin
        cosine_next = -table_cos;
        sine_next = -table_sin;
      end
      2'd3: begin
        cosine_next = table_sin;
        sine_next = -table_cos;
      end
      default: begin
        cosine_next = table_cos;
        sine_next = table_sin;
      end
    endcase
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

  // coefficient, cycles 5 and 6
  signed_mult #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_LSB   (15),
    .OUT_WIDTH (16)
  ) u_coef_re (
    .clk     (lane_clk),
    .rst_n   (rst_n),
    .a       (signed'(gain_delay[4])),
    .b       (cosine),
    .product (coef_re)
  );

  signed_mult #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .OUT_LSB   (15),
    .OUT_WIDTH (16)
  ) u_coef_im (
    .clk     (lane_clk),
    .rst_n   (rst_n),
    .a       (signed'(gain_delay[4])),
    .b       (sine),
    .product (coef_im)
  );

  // delay-line write, every sample period whatever RUN is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      line_write <= 1'b0;
      write_data <= '0;
    end else begin
      if (slot_q == 2'd1) begin
        write_pointer <= write_pointer + 9'd1;
      end
      line_write <= slot_q == 2'd2;
      if (slot_q == 2'd2) begin
        write_data <= sample_q;
      end
    end
  end

  // delay-line read address, cycle 3
  // Tap t reads the word written t periods ago. Tap 0 of slot 0 falls in the cycle
  // in which port A writes that same word, so it is taken from the write register and
  // port B stays idle.
  assign bypass_next = slot_q == 2'd2 && tap_delay[2] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_read <= 1'b0;
    end else begin
      line_read <= live_pipe[2] && !bypass_next;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_address <= '0;
      bypass_delay <= '0;
    end else begin
      line_address <= write_pointer - tap_delay[2];
      bypass_delay <= {bypass_delay[2:1], bypass_next};
    end
  end

  ram_dp512x32 u_dl (
    .clk           (clk),
    .write_enable  (line_write),
    .write_address (write_pointer),
    .write_data    ({8'b0, write_data}),
    .read_enable   (line_read),
    .read_address  (line_address),
    .read_data     (line_read_data)
  );

  assign unused_line_bits = line_read_data[31:24];

  // delay-line read register, cycle 5, and sample select, cycle 6
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= '0;
    end else begin
      line_data <= line_read_data[23:0];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_sample <= '0;
    end else if (bypass_delay[3]) begin
      delayed_sample <= write_data;
    end else begin
      delayed_sample <= line_data;
    end
  end

  // complex multiply and sum over the slots, cycles 7 and 8
  complex_mac u_mac (
    .clk     (lane_clk),
    .rst_n   (rst_n),
    .first   (slot_q == 2'd0),
    .sample  (delayed_sample),
    .coef_re (coef_re),
    .coef_im (coef_im),
    .sum_re  (mac_re),
    .sum_im  (mac_im)
  );

  // lane sum, valid in cycle 11 and zero for a sample taken while RUN was 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= slot_q == 2'd0;
    end
  end

  assign sum_re = live_pipe[8] ? 31'(mac_re) : '0;
  assign sum_im = live_pipe[8] ? 31'(mac_im) : '0;

  // interface rules
  assert property (@(posedge clk) disable iff (!rst_n) swap |-> slot == 2'd0 && swap_wait != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) shadow_write |-> shadow_slot != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) table_request |-> !run);

endmodule

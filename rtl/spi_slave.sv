module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic        request_toggle,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [31:0] request_data,
  input  logic        answer_toggle,
  input  logic        answer_refused,
  input  logic [31:0] answer_data
);

  // bit 15 ends the header and bit 23 the dummy bits of a read. A write word ends on bit 47,
  // and a burst then counts on from bit 16.
  localparam logic [5:0] LAST_HEADER_BIT = 6'd15;
  localparam logic [5:0] LAST_DUMMY_BIT = 6'd23;
  localparam logic [5:0] LAST_WORD_BIT = 6'd47;
  localparam logic [5:0] LAST_COUNT = 6'd63;

  logic        frame_clear_n;
  logic [5:0]  bit_count;
  logic [30:0] shifter;
  logic [39:0] reply;
  logic        frame_read;
  logic [14:0] frame_address;
  logic        answer_sync;
  logic        answer_ready;

  // only the bit counter, the shift registers and MISO are cleared while spi_cs_n is high.
  // The frame and request registers and the answer synchronizer take rst_n alone, so a
  // request stays taken when spi_cs_n rises right after its last bit. Scan holds the
  // spi_cs_n clear off.
  assign frame_clear_n = rst_n && (!spi_cs_n || test_mode);

  // bit counter and shifter
  always_ff @(posedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count <= 6'd0;
      shifter <= 31'd0;
    end else begin
      shifter <= {shifter[29:0], spi_mosi};
      if (bit_count == LAST_WORD_BIT && !frame_read) begin
        bit_count <= LAST_HEADER_BIT + 6'd1;
      end else if (bit_count != LAST_COUNT) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // header and requests
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      frame_address <= 15'd0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 15'd0;
      request_data <= 32'd0;
    end else begin
      if (bit_count == LAST_HEADER_BIT) begin
        frame_read <= shifter[14];
        frame_address <= {shifter[13:0], spi_mosi};
        if (shifter[14]) begin
          request_toggle <= !request_toggle;
          request_write <= 1'b0;
          request_address <= {shifter[13:0], spi_mosi};
        end
      end
      if (bit_count == LAST_WORD_BIT && !frame_read) begin
        request_toggle <= !request_toggle;
        request_write <= 1'b1;
        request_address <= frame_address;
        request_data <= {shifter, spi_mosi};
        frame_address <= frame_address + 15'd1;
      end
    end
  end

  // read answer, qualified by the synchronized answer toggle at the last dummy bit
  sync_bit u_answer_sync (
    .clk      (spi_sck),
    .rst_n    (rst_n),
    .data_in  (answer_toggle),
    .data_out (answer_sync)
  );

  assign answer_ready = answer_sync == request_toggle;

  always_ff @(posedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      reply <= 40'd0;
    end else if (bit_count == LAST_DUMMY_BIT && frame_read) begin
      if (answer_ready) begin
        reply <= {1'b1, answer_refused, 6'd0, answer_data};
      end else begin
        reply <= 40'd0;
      end
    end else begin
      reply <= {reply[38:0], 1'b0};
    end
  end

  always_ff @(negedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= reply[39];
    end
  end

  // the held answer word must not change at the edge that loads it
  assert property (@(posedge spi_sck) disable iff (!rst_n)
                   bit_count == LAST_DUMMY_BIT && frame_read && answer_ready
                   |-> $stable(answer_data));

endmodule

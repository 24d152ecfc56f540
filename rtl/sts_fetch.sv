module sts_fetch (
  input  logic                half_clk,
  input  logic                half_rst,
  input  logic                qtr_clk,
  input  logic                qtr_rst,

  input  logic                tile_push,
  input  sts_pkg::tile_desc_t tile_desc,
  output logic                tile_room,

  output logic                done_valid,
  output logic                done_read_error,
  input  logic                done_pop,

  output logic                rd_axi_arvalid,
  input  logic                rd_axi_arready,
  output logic [39:0]         rd_axi_araddr,
  output logic [7:0]          rd_axi_arlen,
  input  logic                rd_axi_rvalid,
  output logic                rd_axi_rready,
  input  logic [255:0]        rd_axi_rdata,
  input  logic [1:0]          rd_axi_rresp,
  input  logic                rd_axi_rlast,

  output logic                beat_valid,
  output logic [7:0]          beat_address,
  output logic                beat_upper,
  output logic                beat_last,
  output logic [255:0]        beat_data,
  input  logic                queue_room,
  input  logic [5:0]          rows_freed
);

  localparam logic [7:0] LAST_SLOT_BASE = 8'd234;

  // tile queue
  logic        tile_valid;
  logic        tile_pop;
  logic [6:0]  queue_stripe;
  logic [5:0]  queue_tile;
  logic [12:0] queue_height;
  logic [39:5] queue_in_base;
  logic [23:5] queue_in_stride;

  sts_xfer_queue #(
    .WIDTH (80),
    .DEPTH (4)
  ) u_tile_queue (
    .write_clk (qtr_clk),
    .write_rst (qtr_rst),
    .push      (tile_push),
    .push_data ({tile_desc.stripe, tile_desc.tile, tile_desc.height, tile_desc.in_base, tile_desc.in_stride}),
    .room      (tile_room),
    .read_clk  (half_clk),
    .read_rst  (half_rst),
    .valid     (tile_valid),
    .data      ({queue_stripe, queue_tile, queue_height, queue_in_base, queue_in_stride}),
    .pop       (tile_pop)
  );

  // tile setup
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ROWS
  } fetch_state_t;

  fetch_state_t state;
  logic [12:0]  first_row;
  logic [39:5]  row_address;
  logic [12:0]  row_y;
  logic         row_up;
  logic [12:0]  last_y;
  logic [23:5]  stride;
  logic [12:0]  multiplier;
  logic [39:5]  addend;
  logic [6:0]   row_in_tile;

  // first frame row of the tile, 112*stripe - 8, or row 8 mirrored for stripe 0
  assign first_row = (queue_stripe == 7'd0) ? 13'd8
                   : {queue_stripe, 6'd0} + {1'b0, queue_stripe, 5'd0} + {2'b0, queue_stripe, 4'd0} - 13'd8;

  assign tile_pop = (state == IDLE) && tile_valid;

  // AR channel
  logic        second_pending;
  logic [5:0]  rows_issued;
  logic [5:0]  freed_rows;
  logic        slot_free;
  logic [6:0]  page_beat;
  logic        crosses;
  logic        request_valid;
  logic [39:5] request_address;
  logic [7:0]  request_length;
  logic        ar_load;
  logic        first_burst;
  logic        second_burst;
  logic        row_done;
  logic        step_up;

  assign page_beat = row_address[11:5];
  assign crosses = page_beat > 7'd116;
  assign slot_free = (rows_issued - freed_rows) < 6'(sts_pkg::ROW_SLOTS);
  assign ar_load = !rd_axi_arvalid || rd_axi_arready;
  assign second_burst = !request_valid && second_pending;
  assign first_burst = !request_valid && !second_pending && (state == ROWS) && slot_free;
  assign row_done = second_burst || (first_burst && !crosses);

  // mirror without repeating the edge row, turning at row 0 and row H-1
  assign step_up = row_up ? (row_y != last_y) : (row_y == 13'd0);

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (tile_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (multiplier == 13'd0) begin
            state <= ROWS;
          end
        end
        default: begin
          if (row_done && row_in_tile == 7'd127) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the first row address is built by shift and add over the bits of its row number
  always_ff @(posedge half_clk) begin
    if (tile_pop) begin
      row_address <= queue_in_base + {26'd0, queue_tile, 3'd0} + {27'd0, queue_tile, 2'd0};
      row_y <= first_row;
      row_up <= queue_stripe != 7'd0;
      last_y <= queue_height - 13'd1;
      stride <= queue_in_stride;
      multiplier <= first_row;
      addend <= {16'd0, queue_in_stride};
      row_in_tile <= '0;
    end else if (state == SETUP) begin
      if (multiplier[0]) begin
        row_address <= row_address + addend;
      end
      multiplier <= multiplier >> 1;
      addend <= addend << 1;
    end else if (row_done) begin
      row_in_tile <= row_in_tile + 7'd1;
      row_up <= step_up;
      if (step_up) begin
        row_y <= row_y + 13'd1;
        row_address <= row_address + {16'd0, stride};
      end else begin
        row_y <= row_y - 13'd1;
        row_address <= row_address - {16'd0, stride};
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      rd_axi_arvalid <= 1'b0;
      request_valid <= 1'b0;
      second_pending <= 1'b0;
      rows_issued <= '0;
      freed_rows <= '0;
    end else begin
      freed_rows <= rows_freed;
      if (ar_load) begin
        rd_axi_arvalid <= request_valid;
      end
      if (request_valid) begin
        request_valid <= !ar_load;
      end else begin
        request_valid <= second_burst || first_burst;
      end
      if (first_burst) begin
        rows_issued <= rows_issued + 6'd1;
        second_pending <= crosses;
      end else if (second_burst) begin
        second_pending <= 1'b0;
      end
    end
  end

  // a row crossing 4 KB is split at the boundary
  always_ff @(posedge half_clk) begin
    if (second_burst) begin
      request_address <= {row_address[39:12] + 28'd1, 7'd0};
      request_length <= {1'b0, page_beat - 7'd117};
    end else if (first_burst) begin
      request_address <= row_address;
      request_length <= crosses ? {1'b0, 7'd127 - page_beat} : 8'd11;
    end
  end

  // the next burst waits in the request registers, so rd_axi_arready only
  // loads the port registers and never reaches the address arithmetic
  always_ff @(posedge half_clk) begin
    if (ar_load) begin
      rd_axi_araddr <= {request_address, 5'd0};
      rd_axi_arlen <= request_length;
    end
  end

  // R channel
  logic        take;
  logic [3:0]  receive_beat;
  logic [7:0]  receive_base;
  logic [6:0]  receive_row;
  logic        tile_error;
  logic        beat_error;
  logic        row_end;
  logic        tile_end;

  assign take = rd_axi_rvalid && rd_axi_rready;
  assign beat_error = rd_axi_rresp != 2'b00;

  // a row ends on the last beat of its second burst when it was split
  assign row_end = rd_axi_rlast && (receive_beat == 4'd11);
  assign tile_end = take && row_end && (receive_row == 7'd127);

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      rd_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      receive_beat <= '0;
      receive_base <= '0;
      receive_row <= '0;
      tile_error <= 1'b0;
    end else begin
      rd_axi_rready <= queue_room;
      beat_valid <= take;
      if (take) begin
        if (row_end) begin
          receive_beat <= '0;
          receive_base <= (receive_base == LAST_SLOT_BASE) ? 8'd0 : receive_base + 8'd6;
          receive_row <= receive_row + 7'd1;
        end else begin
          receive_beat <= receive_beat + 4'd1;
        end
        tile_error <= !tile_end && (tile_error || beat_error);
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (take) begin
      beat_data <= rd_axi_rdata;
      beat_address <= receive_base + {5'd0, receive_beat[3:1]};
      beat_upper <= receive_beat[0];
      beat_last <= receive_beat[3:1] == 3'd5;
    end
  end

  // tile done
  logic done_push;
  logic done_error;
  logic done_room;

  // the push waits a cycle, so rd_axi_rvalid reaches only registers
  always_ff @(posedge half_clk) begin
    done_error <= tile_error || beat_error;
    if (half_rst) begin
      done_push <= 1'b0;
    end else begin
      done_push <= tile_end;
    end
  end

  // the scheduler pops an entry only as it pairs the tile's two done entries,
  // and it issues at most eight tiles ahead of that pairing, so at most eight
  // entries wait, however long desc_out_ready or the isp returns hold back
  always_ff @(posedge half_clk) begin
    if (!half_rst) begin
      assert (!done_push || done_room);
    end
  end

  sts_xfer_queue #(
    .WIDTH (1),
    .DEPTH (8)
  ) u_done_queue (
    .write_clk (half_clk),
    .write_rst (half_rst),
    .push      (done_push),
    .push_data (done_error),
    .room      (done_room),
    .read_clk  (qtr_clk),
    .read_rst  (qtr_rst),
    .valid     (done_valid),
    .data      (done_read_error),
    .pop       (done_pop)
  );

endmodule

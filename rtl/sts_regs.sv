module sts_regs
  import sts_pkg::HEADS;
(
  input  logic                        qtr_clk,
  input  logic                        qtr_rst,

  input  logic                        req,
  input  logic                        write,
  input  logic [15:0]                 address,
  input  logic [31:0]                 write_data,
  output logic                        ack,
  output logic [31:0]                 read_data,
  output logic                        error,
  output logic                        ready,

  output logic [HEADS-1:0]            head_enable,
  output logic [15:0]                 tile_cost,
  output logic [HEADS-1:0][1:0][39:5] in_base,
  output logic [HEADS-1:0][1:0][39:9] out_base,
  output logic [HEADS-1:0][23:5]      in_stride,
  output logic [HEADS-1:0][23:9]      out_stride,
  output logic [HEADS-1:0][5:0]       width_tiles,
  output logic [HEADS-1:0][12:0]      height,
  output logic [HEADS-1:0][31:0]      deadline,
  output logic [HEADS-1:0][15:0]      credit_inc,
  output logic [HEADS-1:0][15:0]      credit_max,

  input  logic [31:0]                 time_count,
  input  logic [HEADS-1:0]            stripe_ready,
  input  logic [3:0]                  tiles_in_flight,
  input  logic [HEADS-1:0][15:0]      credit,
  input  logic [HEADS-1:0][3:0]       queue_count,
  input  logic [HEADS-1:0][6:0]       stripe_next,
  input  logic [HEADS-1:0][12:0]      line_last,
  input  logic [HEADS-1:0]            line_error
);

  localparam logic [23:0] BLOCK_CODE = 24'h53_5453;
  localparam logic [3:0] FULL_REVISION = 4'h2;
  localparam logic [3:0] METAL_REVISION = 4'h0;

  logic                             req_seen;
  logic                             access;
  logic                             global_space;
  logic                             head_space;
  logic [1:0]                       head;
  logic [3:0]                       offset;
  logic                             mapped;
  logic                             writable;
  logic [3:0]                       metal_revision;
  logic [31:0]                      read_value;
  logic [HEADS-1:0][15:0]           line_errors;
  logic [HEADS-1:0]                 line_overflow;
  logic [1:0][39:5]                 head_in_base;
  logic [1:0][39:9]                 head_out_base;

  // metal revision, one tie pair a bit
  for (genvar i = 0; i < 4; i++) begin : g_metal_revision
    sts_revision_bit #(
      .VALUE (METAL_REVISION[i])
    ) u_revision_bit (
      .value (metal_revision[i])
    );
  end

  // handshake
  // after reset a request is ignored until req has been seen low, so an
  // access cut by rst_n is not done twice
  sts_sync u_req_sync (
    .clk (qtr_clk),
    .in  (req),
    .out (req_seen)
  );

  assign access = ready && req_seen && !ack;

  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      ready <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_seen) begin
        ready <= 1'b1;
      end
      if (access) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // address decode
  assign global_space = address[15:4] == 12'h000;
  assign head_space = address[15:7] == 9'h000 && address[6:4] >= 3'd1 && address[6:4] <= 3'd4;
  assign head = 2'(address[6:4] - 3'd1);
  assign offset = address[3:0];

  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    if (global_space) begin
      mapped = offset <= 4'h4;
      writable = offset == 4'h1 || offset == 4'h2;
    end else if (head_space) begin
      mapped = 1'b1;
      writable = offset != 4'hD && offset != 4'hF;
    end
  end

  // read mux
  assign head_in_base = in_base[head];
  assign head_out_base = out_base[head];

  always_comb begin
    read_value = '0;
    if (global_space) begin
      case (offset)
        4'h0: read_value = {BLOCK_CODE, FULL_REVISION, metal_revision};
        4'h1: read_value[HEADS-1:0] = head_enable;
        4'h2: read_value[15:0] = tile_cost;
        4'h3: read_value = time_count;
        4'h4: begin
          read_value[HEADS-1:0] = stripe_ready;
          read_value[11:8] = tiles_in_flight;
        end
        default: read_value = '0;
      endcase
    end else if (head_space) begin
      case (offset)
        4'h0: read_value[31:5] = head_in_base[0][31:5];
        4'h1: read_value[7:0] = head_in_base[0][39:32];
        4'h2: read_value[31:5] = head_in_base[1][31:5];
        4'h3: read_value[7:0] = head_in_base[1][39:32];
        4'h4: read_value[31:9] = head_out_base[0][31:9];
        4'h5: read_value[7:0] = head_out_base[0][39:32];
        4'h6: read_value[31:9] = head_out_base[1][31:9];
        4'h7: read_value[7:0] = head_out_base[1][39:32];
        4'h8: read_value[23:5] = in_stride[head];
        4'h9: read_value[23:9] = out_stride[head];
        4'hA: begin
          read_value[5:0] = width_tiles[head];
          read_value[28:16] = height[head];
        end
        4'hB: read_value = deadline[head];
        4'hC: begin
          read_value[15:0] = credit_inc[head];
          read_value[31:16] = credit_max[head];
        end
        4'hD: read_value[15:0] = credit[head];
        4'hE: begin
          read_value[15:0] = line_errors[head];
          read_value[16] = line_overflow[head];
        end
        default: begin
          read_value[3:0] = queue_count[head];
          read_value[14:8] = stripe_next[head];
          read_value[28:16] = line_last[head];
        end
      endcase
    end
  end

  // response
  always_ff @(posedge qtr_clk) begin
    if (access) begin
      read_data <= read_value;
      error <= !mapped || (write && !writable);
    end
  end

  // global registers
  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      head_enable <= '0;
      tile_cost <= '0;
    end else if (access && write && global_space) begin
      if (offset == 4'h1) begin
        head_enable <= write_data[HEADS-1:0];
      end
      if (offset == 4'h2) begin
        tile_cost <= write_data[15:0];
      end
    end
  end

  // head registers
  for (genvar h = 0; h < HEADS; h++) begin : g_head
    logic head_write;
    logic line_clear;

    assign head_write = access && write && head_space && head == 2'(h);

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        in_base[h] <= '0;
        out_base[h] <= '0;
        in_stride[h] <= '0;
        out_stride[h] <= '0;
        width_tiles[h] <= '0;
        height[h] <= '0;
        deadline[h] <= '0;
        credit_inc[h] <= '0;
        credit_max[h] <= '0;
      end else if (head_write) begin
        case (offset)
          4'h0: in_base[h][0][31:5] <= write_data[31:5];
          4'h1: in_base[h][0][39:32] <= write_data[7:0];
          4'h2: in_base[h][1][31:5] <= write_data[31:5];
          4'h3: in_base[h][1][39:32] <= write_data[7:0];
          4'h4: out_base[h][0][31:9] <= write_data[31:9];
          4'h5: out_base[h][0][39:32] <= write_data[7:0];
          4'h6: out_base[h][1][31:9] <= write_data[31:9];
          4'h7: out_base[h][1][39:32] <= write_data[7:0];
          4'h8: in_stride[h] <= write_data[23:5];
          4'h9: out_stride[h] <= write_data[23:9];
          4'hA: begin
            width_tiles[h] <= write_data[5:0];
            height[h] <= write_data[28:16];
          end
          4'hB: deadline[h] <= write_data;
          4'hC: begin
            credit_inc[h] <= write_data[15:0];
            credit_max[h] <= write_data[31:16];
          end
          default: begin
          end
        endcase
      end
    end

    // line error count and overflow flag
    // any access clears both, and a line error in the access cycle starts the
    // new count, so that no event is lost between two reads
    assign line_clear = access && head_space && head == 2'(h) && offset == 4'hE;

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        line_errors[h] <= '0;
      end else if (line_clear) begin
        line_errors[h] <= 16'(line_error[h]);
      end else if (line_error[h] && line_errors[h] != 16'hFFFF) begin
        line_errors[h] <= line_errors[h] + 16'd1;
      end
    end

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        line_overflow[h] <= 1'b0;
      end else if (line_clear) begin
        line_overflow[h] <= 1'b0;
      end else if (line_error[h] && line_errors[h] == 16'hFFFF) begin
        line_overflow[h] <= 1'b1;
      end
    end
  end

endmodule

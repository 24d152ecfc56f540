module sts_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_flit,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_flit,
  output logic        req,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        ready
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    HOLD,
    RESPOND
  } mailbox_state_t;

  logic           ring_run;
  logic           ring_rst;
  logic           ack_seen;
  logic           ready_seen;
  mailbox_state_t state;
  logic           retry_answer;
  logic           error_answer;
  logic [3:0]     tag;
  logic           for_node;
  logic           take;
  logic           send;
  logic [63:0]    response_flit;

  // reset and handshake synchronizers
  sts_sync u_reset_sync (
    .clk (ring_clk),
    .in  (ring_rst_n),
    .out (ring_run)
  );

  assign ring_rst = !ring_run;

  sts_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk (ring_clk),
    .in  ({ack, ready}),
    .out ({ack_seen, ready_seen})
  );

  // slot decode
  assign for_node = ring_in_valid
                 && ring_in_flit[55:48] == sts_pkg::RING_NODE
                 && !ring_in_flit[57]
                 && !ring_in_flit[58];

  // a request is taken only when the previous handshake has ended and the
  // register side is out of reset, so a cut access never answers a new one
  assign take = for_node && !ring_rst && state == IDLE && ready_seen && !ack_seen;

  assign send = !ring_in_valid && !ring_rst && state == RESPOND && ready_seen;

  assign response_flit = {
    tag,
    error_answer,
    retry_answer,
    1'b1,
    write,
    sts_pkg::RING_NODE,
    address,
    write_data
  };

  // outgoing slot
  // flits pass even while the node is held in reset, so that none is lost in
  // the two cycles that the reset synchronizer adds after ring_rst_n rises.
  // a request for the node that is not taken goes on as a retry answer:
  // error low, retry and response set
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= (ring_in_valid && !take) || send;
    if (ring_in_valid) begin
      ring_out_flit <= for_node ? {ring_in_flit[63:60], 3'b011, ring_in_flit[56:0]} : ring_in_flit;
    end else begin
      ring_out_flit <= response_flit;
    end
  end

  // mailbox
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= REQUEST;
            req <= 1'b1;
          end
        end
        REQUEST: begin
          if (!ready_seen) begin
            state <= HOLD;
            req <= 1'b0;
          end else if (ack_seen) begin
            state <= RESPOND;
            req <= 1'b0;
          end
        end
        HOLD: begin
          if (ready_seen) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (!ready_seen) begin
            state <= HOLD;
          end else if (send) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request and response fields
  // the write data register carries the read data back once the access has
  // been acknowledged, since it only has to hold while req is high
  always_ff @(posedge ring_clk) begin
    if (take) begin
      write <= ring_in_flit[56];
      address <= ring_in_flit[47:32];
      write_data <= ring_in_flit[31:0];
      tag <= ring_in_flit[63:60];
      retry_answer <= 1'b0;
      error_answer <= 1'b0;
    end else if (state == REQUEST && !ready_seen) begin
      retry_answer <= 1'b1;
      error_answer <= 1'b0;
    end else if (state == REQUEST && ack_seen) begin
      error_answer <= error;
      if (!write) begin
        write_data <= read_data;
      end
    end else if (state == RESPOND && !ready_seen) begin
      retry_answer <= 1'b1;
      error_answer <= 1'b0;
    end
  end

endmodule

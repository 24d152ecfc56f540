module sts_sched
  import sts_pkg::HEADS;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                        qtr_clk,
  input  logic                        qtr_rst,

  input  logic                        desc_in_valid,
  output logic                        desc_in_ready,
  input  logic [63:0]                 desc_in_data,
  output logic                        desc_out_valid,
  input  logic                        desc_out_ready,
  output logic [63:0]                 desc_out_data,

  input  logic [HEADS-1:0]            head_enable,
  input  logic [15:0]                 tile_cost,
  input  logic [HEADS-1:0][1:0][39:5] in_base,
  input  logic [HEADS-1:0][1:0][39:9] out_base,
  input  logic [HEADS-1:0][23:5]      in_stride,
  input  logic [HEADS-1:0][23:9]      out_stride,
  input  logic [HEADS-1:0][5:0]       width_tiles,
  input  logic [HEADS-1:0][12:0]      height,
  input  logic [HEADS-1:0][31:0]      deadline,
  input  logic [HEADS-1:0][15:0]      credit_inc,
  input  logic [HEADS-1:0][15:0]      credit_max,

  output logic [31:0]                 time_count,
  output logic [HEADS-1:0]            stripe_ready,
  output logic [3:0]                  tiles_in_flight,
  output logic [HEADS-1:0][15:0]      credit,
  output logic [HEADS-1:0][3:0]       queue_count,
  output logic [HEADS-1:0][6:0]       stripe_next,
  output logic [HEADS-1:0][12:0]      line_last,
  output logic [HEADS-1:0]            line_error,

  output logic                        tile_push,
  output sts_pkg::tile_desc_t         tile_desc,
  input  logic                        fetch_tile_room,
  input  logic                        feed_tile_room,
  input  logic                        stitch_tile_room,

  input  logic                        fetch_done_valid,
  input  logic                        fetch_done_read_error,
  output logic                        fetch_done_pop,
  input  logic                        stitch_done_valid,
  input  logic                        stitch_done_write_error,
  input  logic                        stitch_done_framing,
  output logic                        stitch_done_pop
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int FILL_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int FLIGHT_DEPTH = 8;
  localparam int RESULT_DEPTH = 4;

  typedef struct packed {
    logic [1:0]  head;
    logic [15:0] frame;
    logic [15:0] line;
  } line_entry_t;

  typedef struct packed {
    logic [1:0]  head;
    logic [15:0] frame;
    logic [6:0]  stripe;
    logic [5:0]  tile;
  } flight_entry_t;

  function automatic logic [INDEX_WIDTH-1:0] queue_step(input logic [INDEX_WIDTH-1:0] index);
    queue_step = index == INDEX_WIDTH'(QUEUE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // time counter
  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  // line-done intake buffer
  line_entry_t      intake [2];
  logic [1:0]       intake_fill;
  logic [1:0]       intake_fill_next;
  logic             intake_push;
  logic             intake_pop;
  line_entry_t      arrival;
  line_entry_t      current;
  logic [HEADS-1:0] pending;
  logic [HEADS-1:0] dropping;
  logic [HEADS-1:0] stripe_push;
  logic [HEADS-1:0] queue_full;

  assign intake_push = desc_in_valid && desc_in_ready;
  assign arrival = desc_in_data[33:0];
  assign current = intake[0];
  assign intake_pop = intake_fill != 2'd0 && !pending[current.head] && !dropping[current.head];
  assign intake_fill_next = intake_fill + 2'(intake_push) - 2'(intake_pop);

  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      intake_fill <= '0;
      desc_in_ready <= 1'b0;
    end else begin
      intake_fill <= intake_fill_next;
      desc_in_ready <= intake_fill_next != 2'd2 && queue_full == '0;
    end
  end

  always_ff @(posedge qtr_clk) begin
    if (intake_pop) begin
      intake[0] <= intake[1];
    end
    if (intake_push) begin
      intake[1'(intake_fill - 2'(intake_pop))] <= arrival;
    end
  end

  // line tracking and stripe release, per head
  logic [HEADS-1:0]             line_seen;
  logic [HEADS-1:0][15:0]       frame_now;
  logic [HEADS-1:0][13:0]       row_first;
  logic [HEADS-1:0][13:0]       row_needed;
  logic [HEADS-1:0]             frame_complete;
  logic [HEADS-1:0][12:0]       frame_height;

  for (genvar h = 0; h < HEADS; h++) begin : g_line
    logic consume;
    logic beyond;
    logic in_order;
    logic frame_wrap;
    logic advance;

    logic at_end;

    // a descriptor is judged against H as it stands when it is taken; the
    // lines already taken keep the H they were taken with, so a GEOMETRY
    // write between frames leaves the previous frame's end as it was
    assign consume = intake_pop && current.head == 2'(h);
    assign beyond = current.line >= {3'b000, height[h]};
    assign at_end = line_last[h] == frame_height[h] - 13'd1;
    assign frame_wrap = current.line == 16'd0 && at_end;
    assign in_order = line_seen[h] ? (current.line == {3'b000, line_last[h]} + 16'd1 || frame_wrap)
                                   : current.line == 16'd0;

    // a stripe is released once its last needed row, clipped to the frame,
    // has been taken as the current line, so skipped rows count as arrived
    assign pending[h] = line_seen[h]
                     && !frame_complete[h]
                     && ({1'b0, line_last[h]} >= row_needed[h] || at_end);
    assign stripe_push[h] = pending[h] && !queue_full[h];

    // a line 0 that finds stripes of the previous frame not yet released
    // waits while they are stepped over, one a cycle, each counted
    assign dropping[h] = intake_fill != 2'd0
                      && current.head == 2'(h)
                      && current.line == 16'd0
                      && !beyond
                      && line_seen[h]
                      && !frame_complete[h]
                      && !pending[h];
    assign advance = stripe_push[h] || dropping[h];

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        line_error[h] <= 1'b0;
      end else begin
        line_error[h] <= (consume && (beyond || !in_order)) || dropping[h];
      end
    end

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        line_seen[h] <= 1'b0;
        line_last[h] <= '0;
        frame_height[h] <= '0;
        stripe_next[h] <= '0;
        row_first[h] <= '0;
        row_needed[h] <= 14'd119;
        frame_complete[h] <= 1'b0;
      end else if (consume && !beyond) begin
        line_seen[h] <= 1'b1;
        line_last[h] <= current.line[12:0];
        frame_height[h] <= height[h];
        if (current.line == 16'd0) begin
          stripe_next[h] <= '0;
          row_first[h] <= '0;
          row_needed[h] <= 14'd119;
          frame_complete[h] <= 1'b0;
        end
      end else if (advance) begin
        stripe_next[h] <= stripe_next[h] + 7'd1;
        row_first[h] <= row_first[h] + 14'd112;
        row_needed[h] <= row_needed[h] + 14'd112;
        frame_complete[h] <= row_first[h] + 14'd112 >= {1'b0, frame_height[h]};
      end
    end

    always_ff @(posedge qtr_clk) begin
      if (consume && !beyond) begin
        frame_now[h] <= current.frame;
      end
    end
  end

  // stripe queues
  logic [15:0]            entry_frame    [HEADS][QUEUE_DEPTH];
  logic [6:0]             entry_stripe   [HEADS][QUEUE_DEPTH];
  logic [31:0]            entry_deadline [HEADS][QUEUE_DEPTH];
  logic [INDEX_WIDTH-1:0] queue_write    [HEADS];
  logic [INDEX_WIDTH-1:0] queue_read     [HEADS];
  logic [FILL_WIDTH-1:0]  queue_fill     [HEADS];
  logic [HEADS-1:0]       stripe_pop;

  for (genvar h = 0; h < HEADS; h++) begin : g_queue
    assign queue_full[h] = queue_fill[h] == FILL_WIDTH'(QUEUE_DEPTH);
    assign stripe_ready[h] = queue_fill[h] != '0;
    assign queue_count[h] = 4'(queue_fill[h]);

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        queue_write[h] <= '0;
        queue_read[h] <= '0;
        queue_fill[h] <= '0;
      end else begin
        if (stripe_push[h]) begin
          queue_write[h] <= queue_step(queue_write[h]);
        end
        if (stripe_pop[h]) begin
          queue_read[h] <= queue_step(queue_read[h]);
        end
        queue_fill[h] <= queue_fill[h] + FILL_WIDTH'(stripe_push[h]) - FILL_WIDTH'(stripe_pop[h]);
      end
    end

    always_ff @(posedge qtr_clk) begin
      if (stripe_push[h]) begin
        entry_frame[h][queue_write[h]] <= frame_now[h];
        entry_stripe[h][queue_write[h]] <= stripe_next[h];
        entry_deadline[h][queue_write[h]] <= time_count + deadline[h];
      end
    end
  end

  // selection, one decision every four cycles
  // the stages run in every cycle and only the issue step is paced, so the
  // keys seen at an issue were sampled after the previous issue had updated
  // the queues and credits
  logic [1:0]             select_step;
  logic [HEADS-1:0]       candidate;
  logic [HEADS-1:0][32:0] key;
  logic [1:0]             pair_valid;
  logic [1:0]             pair_head;
  logic [1:0][32:0]       pair_key;
  logic                   winner_valid;
  logic [1:0]             winner;
  logic                   room_seen;
  logic [3:0]             flight_fill;
  logic                   issue;

  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      select_step <= '0;
    end else begin
      select_step <= select_step + 2'd1;
    end
  end

  // the eligibility bit leads the key and the slack is biased to unsigned,
  // so one unsigned minimum gives least slack among heads with credit
  for (genvar h = 0; h < HEADS; h++) begin : g_key
    logic [31:0] slack;

    assign slack = entry_deadline[h][queue_read[h]] - time_count;

    always_ff @(posedge qtr_clk) begin
      candidate[h] <= head_enable[h] && queue_fill[h] != '0;
      key[h] <= {credit[h] < tile_cost, slack ^ 32'h8000_0000};
    end
  end

  // ties go to the lower head
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic upper;

    assign upper = candidate[2*p+1] && (!candidate[2*p] || key[2*p+1] < key[2*p]);

    always_ff @(posedge qtr_clk) begin
      pair_valid[p] <= candidate[2*p] || candidate[2*p+1];
      pair_head[p] <= upper;
      pair_key[p] <= upper ? key[2*p+1] : key[2*p];
    end
  end

  always_ff @(posedge qtr_clk) begin
    winner_valid <= pair_valid[0] || pair_valid[1];
    if (pair_valid[1] && (!pair_valid[0] || pair_key[1] < pair_key[0])) begin
      winner <= {1'b1, pair_head[1]};
    end else begin
      winner <= {1'b0, pair_head[0]};
    end
  end

  // room is registered first because the read pointers of the tile queues
  // are on faster clocks, and a push leaves it stale for one cycle only
  always_ff @(posedge qtr_clk) begin
    room_seen <= fetch_tile_room && feed_tile_room && stitch_tile_room;
  end

  assign issue = select_step == 2'd3
              && winner_valid
              && head_enable[winner]
              && queue_fill[winner] != '0
              && room_seen
              && flight_fill != 4'(FLIGHT_DEPTH);

  // tile column counters
  logic [HEADS-1:0][5:0] tile_next;
  logic                  stripe_end;

  assign stripe_end = tile_next[winner] >= width_tiles[winner] - 6'd1;

  for (genvar h = 0; h < HEADS; h++) begin : g_tile
    assign stripe_pop[h] = issue && winner == 2'(h) && stripe_end;

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        tile_next[h] <= '0;
      end else if (issue && winner == 2'(h)) begin
        tile_next[h] <= stripe_end ? '0 : tile_next[h] + 6'd1;
      end
    end
  end

  // tile descriptor
  logic [15:0]      issue_frame;
  logic [6:0]       issue_stripe;
  logic             issue_set;
  logic [1:0][39:5] winner_in_base;
  logic [1:0][39:9] winner_out_base;

  assign issue_frame = entry_frame[winner][queue_read[winner]];
  assign issue_stripe = entry_stripe[winner][queue_read[winner]];
  assign issue_set = issue_frame[0];
  assign winner_in_base = in_base[winner];
  assign winner_out_base = out_base[winner];

  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      tile_push <= 1'b0;
    end else begin
      tile_push <= issue;
    end
  end

  always_ff @(posedge qtr_clk) begin
    if (issue) begin
      tile_desc.head <= winner;
      tile_desc.frame <= issue_frame;
      tile_desc.stripe <= issue_stripe;
      tile_desc.tile <= tile_next[winner];
      tile_desc.first_tile <= tile_next[winner] == '0;
      tile_desc.last_tile <= stripe_end;
      tile_desc.height <= height[winner];
      tile_desc.in_base <= winner_in_base[issue_set];
      tile_desc.in_stride <= in_stride[winner];
      tile_desc.out_base <= winner_out_base[issue_set];
      tile_desc.out_stride <= out_stride[winner];
    end
  end

  // credit, raised before an issue in the same cycle takes its cost
  logic credit_tick;

  assign credit_tick = time_count[9:0] == 10'd0;

  for (genvar h = 0; h < HEADS; h++) begin : g_credit
    logic [16:0] raised;
    logic [15:0] after_tick;

    assign raised = {1'b0, credit[h]} + {1'b0, credit_inc[h]};

    // a credit left above a lowered CREDIT_MAX is kept, since a tick only raises
    assign after_tick = !credit_tick ? credit[h]
                      : raised <= {1'b0, credit_max[h]} ? raised[15:0]
                      : credit[h] > credit_max[h] ? credit[h]
                      : credit_max[h];

    always_ff @(posedge qtr_clk) begin
      if (qtr_rst) begin
        credit[h] <= '0;
      end else if (issue && winner == 2'(h)) begin
        credit[h] <= after_tick >= tile_cost ? after_tick - tile_cost : '0;
      end else begin
        credit[h] <= after_tick;
      end
    end
  end

  // tiles in flight
  flight_entry_t flight [FLIGHT_DEPTH];
  logic [2:0]    flight_write;
  logic [2:0]    flight_read;
  logic          done_pop;
  logic          done_settle;
  flight_entry_t finished;

  assign tiles_in_flight = flight_fill;
  assign finished = flight[flight_read];

  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      flight_write <= '0;
      flight_read <= '0;
      flight_fill <= '0;
    end else begin
      if (issue) begin
        flight_write <= flight_write + 3'd1;
      end
      if (done_pop) begin
        flight_read <= flight_read + 3'd1;
      end
      flight_fill <= flight_fill + 4'(issue) - 4'(done_pop);
    end
  end

  always_ff @(posedge qtr_clk) begin
    if (issue) begin
      flight[flight_write] <= {winner, issue_frame, issue_stripe, tile_next[winner]};
    end
  end

  // tile-done matching
  // the done queues are written on core_clk and half_clk, so their flags are
  // registered before use, and after each pop one cycle is skipped until the
  // registered flags show the next entries
  logic        fetch_seen;
  logic        read_error_seen;
  logic        stitch_seen;
  logic        write_error_seen;
  logic        framing_seen;
  logic [2:0]  result_fill;
  logic [63:0] result_entry;

  always_ff @(posedge qtr_clk) begin
    fetch_seen <= fetch_done_valid;
    read_error_seen <= fetch_done_read_error;
    stitch_seen <= stitch_done_valid;
    write_error_seen <= stitch_done_write_error;
    framing_seen <= stitch_done_framing;
  end

  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      done_pop <= 1'b0;
      done_settle <= 1'b0;
    end else begin
      done_pop <= !done_pop
               && !done_settle
               && fetch_seen
               && stitch_seen
               && flight_fill != '0
               && result_fill != 3'(RESULT_DEPTH);
      done_settle <= done_pop;
    end
  end

  assign fetch_done_pop = done_pop;
  assign stitch_done_pop = done_pop;

  assign result_entry = {
    time_count[26:0],
    framing_seen,
    write_error_seen,
    read_error_seen,
    finished.head,
    finished.frame,
    1'b0,
    finished.stripe,
    2'b00,
    finished.tile
  };

  // tile-done queue and output register
  logic [63:0] result [RESULT_DEPTH];
  logic [1:0]  result_write;
  logic [1:0]  result_read;
  logic        result_take;

  assign result_take = result_fill != '0 && (!desc_out_valid || desc_out_ready);

  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      result_write <= '0;
      result_read <= '0;
      result_fill <= '0;
      desc_out_valid <= 1'b0;
    end else begin
      if (done_pop) begin
        result_write <= result_write + 2'd1;
      end
      if (result_take) begin
        result_read <= result_read + 2'd1;
      end
      result_fill <= result_fill + 3'(done_pop) - 3'(result_take);
      if (!desc_out_valid || desc_out_ready) begin
        desc_out_valid <= result_fill != '0;
      end
    end
  end

  always_ff @(posedge qtr_clk) begin
    if (done_pop) begin
      result[result_write] <= result_entry;
    end
    if (result_take) begin
      desc_out_data <= result[result_read];
    end
  end

endmodule

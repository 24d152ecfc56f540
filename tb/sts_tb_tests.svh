  // random gaps on every port
  task automatic moderate_traffic();
    read_latency_min_ns = 100;
    read_latency_max_ns = 500;
    ar_ready_pct = 80;
    r_gap_pct = 10;
    aw_ready_pct = 80;
    w_ready_pct = 85;
    b_gap_pct = 10;
    feed_drop_pct = 5;
    ret_gap_pct = 10;
    ret_gap_mode = 1;
    desc_out_ready_pct = 80;
    ring_foreign_pct = 20;
  endtask

  task automatic full_rate();
    ar_ready_pct = 100;
    ar_ready_on_valid = 0;
    r_gap_pct = 0;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    b_gap_pct = 0;
    feed_drop_pct = 0;
    feed_pause_rows = 0;
    ret_gap_pct = 0;
    desc_out_ready_pct = 100;
  endtask

  // tiles issued since a mark, all of them in flight
  task automatic check_held_tiles(int first, int low, int high, string cause);
    logic [31:0] status;
    int issued = tiles.size() - first;
    reg_read(REG_STATUS, status);
    if (issued < low || issued > high) begin
      fail($sformatf("%0d tiles issued with %s, expected %0d to %0d", issued, cause, low, high));
    end
    if (int'(status[11:8]) != (issued > 8 ? 8 : issued)) begin
      fail($sformatf("STATUS %h with %s and %0d tiles issued", status, cause, issued));
    end
    $display("%0d tiles issued with %s, %0d in flight", issued, cause, status[11:8]);
  endtask

  task automatic wait_descriptors(int done_before, int count, string cause);
    for (int cycle = 0; cycle < 100000 && tiles_done - done_before < count; cycle++) begin
      @(posedge core_clk);
    end
    if (tiles_done - done_before != count) begin
      fail($sformatf("%0d of %0d tile-done descriptors came out after %s", tiles_done - done_before, count,
                     cause));
    end
  endtask

  task automatic check_register_range(logic [15:0] address, int low, int high);
    logic [31:0] data;
    reg_read(address, data);
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("register %h reads %0d, expected %0d to %0d", address, data, low, high));
    end
  endtask

  task automatic report_workload_figures();
    $display("FIGURE feed_busy_pct %0.2f", feed_busy_pct());
    $display("FIGURE tile_gap_cycles %0d", tile_gap_max);
    $display("FIGURE cycles %0d", core_cycle);
    $display("feed busy from core cycle %0d to %0d over %0d tile switches", feed_first_cycle,
             feed_last_cycle, tile_gaps);
  endtask

  // sustained load
  task automatic test_workload();
    read_latency_min_ns = 300;
    read_latency_max_ns = 1000;
    r_gap_pct = 2;
    aw_ready_pct = 95;
    w_ready_pct = 95;
    b_latency = 40;
    ring_foreign_pct = 10;
    power_up();
    reg_write(REG_TILE_COST, 100);
    configure_head(0, 6144, 4096, 113000);
    configure_head(1, 6144, 4096, 113000);
    configure_head(2, 2560, 1920, 73000);
    configure_head(3, 2560, 1920, 73000);
    set_credit(0, 22, 400);
    set_credit(1, 22, 400);
    set_credit(2, 15, 400);
    set_credit(3, 15, 400);
    set_heads(4'hF);
    plan_lines(0, 0, 0, 119);
    plan_lines(1, 0, 0, 119);
    plan_lines(2, 0, 0, 231);
    plan_lines(3, 0, 0, 231);
    commit_plans();
    wait_tiles_done();
    end_checks();
    report_workload_figures();
  endtask

  // every port throttled
  bit throttle_done = 0;

  task automatic test_backpressure();
    read_latency_min_ns = 200;
    read_latency_max_ns = 800;
    ar_ready_on_valid = 1;
    ar_stall_max = 6;
    r_gap_pct = 25;
    aw_ready_pct = 50;
    w_ready_pct = 70;
    b_latency = 60;
    b_gap_pct = 30;
    feed_drop_pct = 10;
    feed_stall_period = 20011;
    feed_stall_length = 2500;
    ret_gap_pct = 20;
    ret_gap_mode = 2;
    isp_latency = 80;
    desc_out_ready_pct = 60;
    ring_foreign_pct = 30;
    power_up();
    configure_head(0, 6144, 112);
    configure_head(1, 6144, 112);
    configure_head(2, 2560, 112);
    configure_head(3, 2560, 112);
    set_heads(4'hF);
    fork
      begin
        int stall = 16000;
        while (!throttle_done) begin
          repeat (15000) @(posedge core_clk);
          desc_out_stall = 1;
          repeat (stall) @(posedge core_clk);
          desc_out_stall = 0;
          stall = stall == 16000 ? 50000 : stall == 50000 ? 5000 : 16000;
        end
      end
      begin
        while (!throttle_done) begin
          repeat (30000) @(posedge core_clk);
          w_ready_pct = 25;
          repeat (20000) @(posedge core_clk);
          w_ready_pct = 70;
          b_gap_pct = 100;
          repeat (20000) @(posedge core_clk);
          b_gap_pct = 30;
        end
      end
    join_none
    plan_lines(0, 0, 0, 111);
    plan_lines(1, 0, 0, 111);
    commit_plans();
    queue_pause(3000);
    plan_lines(2, 0, 0, 111);
    plan_lines(3, 0, 0, 111);
    commit_plans();
    wait_tiles_done();
    throttle_done = 1;
    end_checks();
  endtask

  // frame edges
  task automatic test_edges();
    moderate_traffic();
    power_up();
    configure_head(0, 256, 64);
    configure_head(1, 512, 130);
    configure_head(2, 768, 9);
    configure_head(3, 512, 250);

    // address carries: rows that cross 4 GB (head 1) and 32 MB (head 3) boundaries,
    // and tile 1 of head 2, whose 16-beat bursts start on an 8 GB boundary
    set_input_base(1, 0, 64'h10_FFFF_3580);
    set_output_base(1, 0, 64'h80_FFFE_9800);
    set_output_base(2, 0, 64'h89_FFFF_FE00);
    set_input_base(3, 0, 64'h10_01FE_AE80);
    set_output_base(3, 0, 64'h80_01FD_A800);

    set_heads(4'hF);
    plan_lines(0, 0, 0, 63);
    plan_lines(1, 0, 0, 129);
    plan_lines(2, 0, 0, 8);
    plan_lines(3, 0, 0, 249);
    commit_plans();
    wait_tiles_done();
    end_checks();
  endtask

  // input rows across 4 KB boundaries
  task automatic test_split4k();
    real busy;
    read_latency_min_ns = 900;
    read_latency_max_ns = 1000;
    ring_foreign_pct = 10;
    power_up();
    configure_head(0, 3072, 112, 100000, 8192);
    configure_head(1, 1024, 112, 100000, 4096);
    configure_head(2, 2560, 112, 100000, 8192);
    set_input_base(0, 0, 64'h20_0000_0F80);
    set_input_base(1, 0, 64'h21_0000_0EA0);
    set_input_base(2, 0, 64'h22_0000_0FE0);
    set_heads(4'h7);
    plan_lines(0, 0, 0, 111);
    plan_lines(1, 0, 0, 111);
    plan_lines(2, 0, 0, 111);
    commit_plans();
    wait_tiles_done();
    end_checks();
    busy = feed_busy_pct();
    $display("split rows: feed busy %0.2f%%, largest tile gap %0d cycles", busy, tile_gap_max);
    if (busy < 98.0 || tile_gap_max > 8) begin
      fail($sformatf("feed busy %0.2f%% and tile gap %0d cycles with split rows", busy, tile_gap_max));
    end
  endtask

  // error flags
  task automatic test_errors();
    moderate_traffic();
    read_latency_min_ns = 50;
    read_latency_max_ns = 150;
    ar_ready_pct = 100;
    r_gap_pct = 0;
    feed_drop_pct = 0;
    read_error_tiles = '{1, 4};
    write_error_tiles = '{2};
    framing_tiles = '{5};
    power_up();
    configure_head(0, 512, 112);
    configure_head(1, 512, 112);
    configure_head(2, 768, 112);
    set_heads(4'h7);
    plan_lines(0, 0, 0, 111);
    plan_lines(1, 0, 0, 111);
    plan_lines(2, 0, 0, 111);
    commit_plans();
    wait_tiles_done();
    if (tiles.size() < 7) begin
      fail("fewer tiles than the error cases need");
    end
    end_checks();
  endtask

  // polling reads while a line error arrives in every qtr_clk cycle
  // every access meets an error, so the reads must add up to the errors sent
  task automatic poll_line_errors(int head, int count);
    logic [31:0] data;
    longint previous;
    longint first;
    longint started[$];
    longint ended[$];
    int total = 0;
    int reads_in_stream = 0;
    previous = last_accept_qtr[head];
    send_line_errors(head, count);
    wait (last_accept_qtr[head] != previous);
    first = last_accept_qtr[head];
    while (line_queue.size() > 0) begin
      started.push_back(qtr_count);
      reg_read(head_register(head, LINE_ERRORS), data);
      ended.push_back(qtr_count);
      if (data[31:16] != 0) begin
        fail($sformatf("LINE_ERRORS of head %0d reads %h below saturation", head, data));
      end
      total += int'(data[15:0]);
    end
    wait_lines_sent();
    reg_read(head_register(head, LINE_ERRORS), data);
    total += int'(data[15:0]);
    line_errors[head] = 0;

    if (last_accept_qtr[head] - first != longint'(count - 1)) begin
      fail($sformatf("%0d line errors took %0d qtr_clk cycles, not one a cycle", count,
                     last_accept_qtr[head] - first + 1));
    end
    foreach (started[i]) begin
      if (started[i] >= first + 8 && ended[i] + 8 <= last_accept_qtr[head]) begin
        reads_in_stream++;
      end
    end
    if (reads_in_stream < 16) begin
      fail($sformatf("only %0d reads of LINE_ERRORS fell inside the stream of line errors", reads_in_stream));
    end
    if (total != count) begin
      fail($sformatf("%0d reads of LINE_ERRORS in line-error cycles returned %0d of %0d errors",
                     started.size() + 1, total, count));
    end
  endtask

  // read at 0xFFFF with OVERFLOW set, in a stream of line errors
  // the error of the access cycle finds the count at 0xFFFF, and must still start the new count with
  // OVERFLOW clear
  task automatic overflow_in_event_cycle(int head, int count);
    logic [31:0] data;
    longint previous;
    longint first;
    longint started;
    longint ended;
    int low;
    int high;
    send_line_errors(head, 65535);
    wait_lines_sent();
    previous = last_accept_qtr[head];
    send_line_errors(head, count);
    wait (last_accept_qtr[head] != previous);
    first = last_accept_qtr[head];
    repeat (16) @(posedge qtr_clk_out);
    started = qtr_count;
    reg_read(head_register(head, LINE_ERRORS), data);
    ended = qtr_count;
    if (data != (LINE_OVERFLOW | LINE_COUNT_MAX)) begin
      fail($sformatf("LINE_ERRORS of head %0d reads %h at saturation, expected %h", head, data,
                     LINE_OVERFLOW | LINE_COUNT_MAX));
    end
    wait_lines_sent();
    if (last_accept_qtr[head] - first != longint'(count - 1) || ended + 8 > last_accept_qtr[head]) begin
      fail("line errors did not arrive in every qtr_clk cycle around the read");
    end

    // new count from the access cycle on, allowing 8 cycles for the descriptor path ahead of the count
    low = count - int'(ended - first) - 1;
    high = count - int'(started - first) + 9;
    reg_read(head_register(head, LINE_ERRORS), data);
    if (data[31:16] != 0 || int'(data[15:0]) < low || int'(data[15:0]) > high) begin
      fail($sformatf("LINE_ERRORS of head %0d reads %h after the read at 0xFFFF, expected %0d to %0d",
                     head, data, low, high));
    end
    reg_expect(head_register(head, LINE_ERRORS), 0);
    line_errors[head] = 0;
  endtask

  // line-done errors and a full stripe queue
  task automatic test_lines();
    logic [31:0] queue;
    logic [31:0] data;
    int heights[3] = '{234, 138, 234};
    int previous;

    // at most eight single-tile stripes leave the queue behind the stalled feed, so a frame of
    // ten stripes more than the queue holds still has lines to send once it is full
    int stall_rows = STRIPE_ROWS * (QUEUE_STRIPES + 10);
    int short_line = STRIPE_ROWS * (QUEUE_STRIPES - 1) + 40;
    int full_line = STRIPE_ROWS * QUEUE_STRIPES + MARGIN_ROWS - 1;
    moderate_traffic();
    power_up();
    configure_head(0, 256, 300);
    configure_head(1, 256, 300);
    configure_head(2, 256, stall_rows);
    set_heads(4'h7);

    plan_lines(0, 0, 0, 49);
    plan_line(0, 0, 49);
    plan_lines(0, 0, 50, 118);
    plan_lines(1, 0, 0, 150);
    commit_plans();
    queue_pause(500);
    plan_lines(0, 0, 130, 140);
    plan_lines(0, 0, 135, 231);
    plan_line(0, 0, 400);
    plan_lines(0, 0, 232, 299);
    plan_line(0, 0, 300);
    plan_lines(0, 1, 0, 20);
    plan_line(1, 0, 500);
    plan_lines(1, 1, 0, 104);
    commit_plans();
    queue_pause(500);
    plan_lines(1, 1, 105, 218);
    commit_plans();
    queue_pause(500);
    plan_lines(1, 1, 219, 299);
    commit_plans();
    wait_tiles_done();
    if (line_errors[0] != 5 || line_errors[1] != 4) begin
      fail($sformatf("line model counted %0d and %0d errors, expected 5 and 4", line_errors[0], line_errors[1]));
    end
    reg_expect(head_register(0, QUEUE), {3'b0, 13'd20, 16'h0000}, 32'h1FFF_000F);
    reg_expect(head_register(0, LINE_ERRORS), line_errors[0]);
    reg_write(head_register(0, LINE_ERRORS), 32'h0000_FFFF);
    line_errors[0] = 0;
    reg_expect(head_register(0, LINE_ERRORS), 0);
    reg_expect(head_register(1, LINE_ERRORS), line_errors[1]);
    reg_write(head_register(1, LINE_ERRORS), 32'h0000_FFFF);
    line_errors[1] = 0;
    reg_expect(head_register(1, LINE_ERRORS), 0);

    // credit beside a last line above 255
    set_credit(0, 16'h01D3, 16'h02A5);
    set_credit(1, 16'h0A5A, 16'h0A5A);
    repeat (2200) @(posedge qtr_clk_out);
    reg_expect(head_register(0, QUEUE), {3'b0, 13'd20, 16'h0000}, 32'h1FFF_000F);
    reg_expect(head_register(1, QUEUE), {3'b0, 13'd299, 16'h0000}, 32'h1FFF_000F);
    reg_expect(head_register(0, CREDIT), 32'h0000_02A5);
    reg_expect(head_register(1, CREDIT), 32'h0000_0A5A);

    // credit kept above a lowered maximum
    set_credit(0, 1, 16'h0100);
    set_credit(1, 1, 16'h0A30);
    repeat (2200) @(posedge qtr_clk_out);
    reg_expect(head_register(0, CREDIT), 32'h0000_02A5);
    reg_expect(head_register(1, CREDIT), 32'h0000_0A5A);

    // accesses in line-error cycles
    poll_line_errors(1, 1000);
    overflow_in_event_cycle(1, 200);

    // stripe queue full behind a stalled feed
    feed_stall = 1;
    desc_wait_limit = 1_000_000;
    desc_in_blocked = 0;
    plan_lines(2, 0, 0, stall_rows - 1);
    commit_plans();
    for (int cycle = 0; cycle < 40000 && !desc_in_blocked; cycle++) begin
      @(posedge core_clk);
    end
    if (!desc_in_blocked) begin
      fail("desc_in_ready never fell with the stripe queue full");
    end else begin
      repeat (200) @(posedge core_clk);
      if (desc_in_ready) begin
        fail("desc_in_ready rose again with the stripe queue still full");
      end
      reg_read(REG_STATUS, data);
      reg_read(head_register(2, QUEUE), queue);
      if (queue[3:0] != QUEUE_STRIPES || int'(queue[14:8]) != int'(data[11:8]) + QUEUE_STRIPES) begin
        fail($sformatf("QUEUE of head 2 reads %h with %0d tiles in flight, expected %0d stripes queued behind them",
                       queue, data[11:8], QUEUE_STRIPES));
      end
    end
    feed_stall = 0;
    wait_tiles_done();

    // disabled heads still take lines, head 2 until one entry short of full and head 3 until full
    desc_wait_limit = 2;
    set_heads(4'h3);
    configure_head(3, 256, 1792);
    plan_lines(2, 1, 0, short_line);
    plan_lines(3, 0, 0, full_line);
    commit_plans();
    wait_lines_sent();
    reg_expect(head_register(2, QUEUE),
               {3'b0, 13'(short_line), 1'b0, 7'(QUEUE_STRIPES - 1), 4'b0, 4'(QUEUE_STRIPES - 1)});
    reg_expect(head_register(3, QUEUE), {3'b0, 13'(full_line), 1'b0, 7'(QUEUE_STRIPES), 4'b0, 4'(QUEUE_STRIPES)});
    desc_wait_limit = 1_000_000;
    desc_in_blocked = 0;
    plan_line(3, 0, full_line + 1);
    commit_plans();
    for (int cycle = 0; cycle < 200 && !desc_in_blocked; cycle++) begin
      @(posedge core_clk);
    end
    if (!desc_in_blocked) begin
      fail("desc_in_ready stayed high with the stripe queue of disabled head 3 full");
    end
    set_heads(4'hF);
    wait_tiles_done();
    reg_expect(head_register(3, QUEUE), {3'b0, 13'(full_line + 1), 1'b0, 7'(QUEUE_STRIPES), 4'b0, 4'd0});
    end_checks();

    // H changed between frames of head 1, each frame's stripes following its own H
    previous = 300;
    foreach (heights[i]) begin
      set_heads(4'hD);
      set_geometry(1, 1, heights[i]);
      reg_expect(head_register(1, QUEUE), {3'b0, 13'(previous - 1), 1'b0, 7'(stripes_of(previous)), 8'b0});
      set_heads(4'hF);
      plan_lines(1, 2 + i, 0, heights[i] - 1);
      commit_plans();
      wait_tiles_done();
      reg_read(head_register(1, LINE_ERRORS), data);
      if (data != 0 || line_errors[1] != 0) begin
        fail($sformatf("LINE_ERRORS of head 1 reads %h after a frame of H %0d following one of H %0d",
                       data, heights[i], previous));
      end
      line_errors[1] = 0;
      previous = heights[i];
    end
    end_checks();
  endtask

  // registers and ring
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] pattern;
    longint sent;
    longint elapsed_low;
    longint elapsed_high;
    int ticks_low;
    int ticks_high;
    bit error;
    bit cut;
    int refused;
    int counts[HEADS];
    logic [15:0] credit_kept[HEADS];
    logic [15:0] read_only[$];
    logic [15:0] unmapped[$];
    ring_foreign_pct = 30;
    moderate_traffic();
    power_up();

    // reset values
    id_expect();
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_TILE_COST, 0);
    reg_expect(REG_STATUS, 0);
    for (int head = 0; head < HEADS; head++) begin
      for (int offset = 0; offset < 16; offset++) begin
        reg_expect(head_register(head, offset), 0);
      end
    end

    // time counter
    sent = qtr_count - qtr_at_release;
    reg_read(REG_TIME, data);
    if (longint'(data) < sent - 4 || longint'(data) > qtr_count - qtr_at_release + 4) begin
      fail($sformatf("TIME reads %0d, expected %0d to %0d", data, sent - 4, qtr_count - qtr_at_release + 4));
    end

    // credit ticks and saturation
    set_credit(0, 3, 7);
    sent = qtr_count;
    repeat (2500) @(posedge qtr_clk_out);
    elapsed_low = qtr_count - sent;
    reg_read(head_register(0, CREDIT), data);
    elapsed_high = qtr_count - sent + qtr_cycles_of_ring(16);
    ticks_low = int'(elapsed_low / 1024);
    ticks_high = int'((elapsed_high + 1023) / 1024);
    if (int'(data[15:0]) < 3 * ticks_low || int'(data[15:0]) > 3 * ticks_high || data[31:16] != 0) begin
      fail($sformatf("CREDIT reads %h after %0d to %0d qtr_clk cycles at 3 a tick", data, elapsed_low,
                     elapsed_high));
    end
    repeat (3000) @(posedge qtr_clk_out);
    reg_expect(head_register(0, CREDIT), 7);
    set_credit(0, 0, 0);

    // read-only registers
    read_only = '{REG_ID, REG_TIME, REG_STATUS, head_register(0, CREDIT), head_register(3, CREDIT),
                  head_register(1, QUEUE), head_register(2, QUEUE)};
    foreach (read_only[i]) begin
      ring_access(1, read_only[i], 32'hFFFF_FFFF, data, error, cut);
      if (!error || cut) begin
        fail($sformatf("write to read-only register %h: error %b cut %b", read_only[i], error, cut));
      end
    end
    id_expect();
    reg_expect(REG_STATUS, 0);
    reg_expect(head_register(0, CREDIT), 7);
    reg_expect(head_register(3, CREDIT), 0);
    reg_expect(head_register(2, QUEUE), 0);

    // writable fields
    for (int head = 0; head < HEADS; head++) begin
      for (int offset = 0; offset < 13; offset++) begin
        reg_write(head_register(head, offset), 32'hFFFF_FFFF);
        reg_expect(head_register(head, offset), head_register_mask(offset));
        pattern = 32'hA5C3_5A3C ^ (32'h0111_1111 * (head + 1)) ^ (32'h1000_0001 * offset);
        reg_write(head_register(head, offset), pattern);
        reg_expect(head_register(head, offset), pattern & head_register_mask(offset));
      end
    end
    reg_write(REG_TILE_COST, 32'hFFFF_FFFF);
    reg_expect(REG_TILE_COST, 32'h0000_FFFF);
    reg_write(REG_TILE_COST, 32'h1234_5678);
    reg_expect(REG_TILE_COST, 32'h0000_5678);
    reg_write(REG_CTRL, 32'hFFFF_FFF5);
    reg_expect(REG_CTRL, 32'h0000_0005);
    reg_write(REG_CTRL, 0);

    // unmapped addresses, some aliasing mapped ones under a partial decode
    unmapped = '{16'h0005, 16'h000A, 16'h000F, 16'h0050, 16'h005B, 16'h011B, 16'h801B, 16'hFFFF};
    foreach (unmapped[i]) begin
      ring_access(0, unmapped[i], '0, data, error, cut);
      if (!error || cut) begin
        fail($sformatf("read of unmapped address %h: error %b cut %b", unmapped[i], error, cut));
      end
      ring_access(1, unmapped[i], 32'hDEAD_BEEF, data, error, cut);
      if (!error || cut) begin
        fail($sformatf("write to unmapped address %h: error %b cut %b", unmapped[i], error, cut));
      end
    end
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_TILE_COST, 32'h0000_5678);
    for (int head = 0; head < HEADS; head++) begin
      for (int offset = 0; offset < 13; offset++) begin
        pattern = 32'hA5C3_5A3C ^ (32'h0111_1111 * (head + 1)) ^ (32'h1000_0001 * offset);
        reg_expect(head_register(head, offset), pattern & head_register_mask(offset));
      end
    end

    // busy mailbox, a read and a write in the slot after a taken read
    refused = probes_refused;
    probe_armed = 1;
    id_expect();
    if (probes_refused != refused + 1) begin
      fail("request behind a busy mailbox was not retried");
    end
    probe_write = 1;
    probe_address = REG_TILE_COST;
    probe_data = 32'h0000_BEEF;
    probe_armed = 1;
    id_expect();
    if (probes_refused != refused + 2) begin
      fail("write behind a busy mailbox was not retried");
    end
    reg_expect(REG_TILE_COST, 32'h0000_5678);
    probe_write = 0;
    probe_address = REG_ID;
    probe_data = '0;

    // line errors
    configure_head(1, 256, 112);
    set_heads(4'h2);
    plan_lines(1, 0, 0, 5);
    for (int i = 0; i < 300; i++) begin
      plan_line(1, 0, 5);
    end
    plan_line(1, 0, 6);
    commit_plans();
    wait_lines_sent();
    reg_expect(head_register(1, LINE_ERRORS), 300);
    reg_expect(head_register(1, LINE_ERRORS), 0);
    send_line_errors(1, 7);
    wait_lines_sent();
    reg_write(head_register(1, LINE_ERRORS), 32'hFFFF_FFFF);
    reg_expect(head_register(1, LINE_ERRORS), 0);
    send_line_errors(1, 3);
    wait_lines_sent();
    reg_write(head_register(1, LINE_ERRORS), 32'h0000_0000);
    reg_expect(head_register(1, LINE_ERRORS), 0);

    // a count of 65,535 reads without OVERFLOW
    send_line_errors(1, 65535);
    wait_lines_sent();
    reg_expect(head_register(1, LINE_ERRORS), LINE_COUNT_MAX);
    reg_expect(head_register(1, LINE_ERRORS), 0);
    line_errors[1] = 0;

    // odd counts on every head, one of them past 256
    for (int head = 0; head < HEADS; head++) begin
      if (head != 1) begin
        configure_head(head, 256, 112);
      end
    end
    set_heads(4'hF);
    counts = '{257, 45, 99, 301};
    for (int head = 0; head < HEADS; head++) begin
      send_line_errors(head, counts[head]);
    end
    wait_lines_sent();
    for (int head = 0; head < HEADS; head++) begin
      if (line_errors[head] != counts[head]) begin
        fail($sformatf("line model counted %0d errors on head %0d, expected %0d", line_errors[head], head,
                       counts[head]));
      end
      reg_expect(head_register(head, LINE_ERRORS), counts[head]);
      reg_expect(head_register(head, LINE_ERRORS), 0);
      line_errors[head] = 0;
    end

    reg_expect(head_register(1, QUEUE), {3'b0, 13'd6, 16'h0000}, 32'h1FFF_000F);
    set_heads(4'h0);

    // credit of every head, saturating at 16 bits
    // A credit tick between the all-ones write of CREDIT_CFG and the pattern write above leaves a
    // credit of 0xFFFF, which is kept over the lower maximum. Whether a tick falls there depends on the
    // ring period, so the credit is read first.
    for (int head = 0; head < HEADS; head++) begin
      reg_read(head_register(head, CREDIT), data);
      credit_kept[head] = data[15:0] == 16'hFFFF ? 16'hFFFF : 16'hFFFF - 16'h1111 * head;
      set_credit(head, 16'h8001 - head, 16'hFFFF - 16'h1111 * head);
    end
    repeat (2200) @(posedge qtr_clk_out);
    for (int head = 0; head < HEADS; head++) begin
      reg_expect(head_register(head, CREDIT), 32'(credit_kept[head]));
      set_credit(head, 0, 16'hFFFF);
    end
    reg_write(REG_TILE_COST, 32'h0000_0123);

    // address sets switched between frames
    configure_head(0, 512, 112);
    set_heads(4'h1);
    plan_lines(0, 0, 0, 111);
    plan_lines(0, 1, 0, 111);
    commit_plans();
    wait (feed_beats > 0);
    reg_read(REG_STATUS, data);
    if (data[11:8] == 0) begin
      fail($sformatf("STATUS %h while head 0 has tiles in flight", data));
    end
    wait (tiles_done >= 2);
    set_input_base(0, 0, 64'h33_0000_0000);
    set_output_base(0, 0, 64'h93_0000_0000);
    plan_lines(0, 2, 0, 111);
    commit_plans();
    wait_tiles_done();
    if (tiles.size() != 6 || tiles[4].in_base != 64'h33_0000_0000 || tiles[2].in_base != in_base[0][1]) begin
      fail("address sets were not used as switched");
    end
    reg_expect(head_register(0, QUEUE), {3'b0, 13'd111, 16'h0000}, 32'h1FFF_000F);
    reg_expect(head_register(0, CREDIT), 32'(16'hFFFF - 6 * 16'h0123));
    reg_expect(head_register(3, CREDIT), 32'(credit_kept[3]));
    end_checks();
  endtask

  // rst_n while a full ring holds back the response of a finished access
  task automatic held_response(bit write, int phase);
    logic [15:0] address = head_register(phase % HEADS, DEADLINE);
    logic [31:0] value = 32'h5A00_0000 + 32'h0001_0101 * phase + (write ? 32'h0080_0000 : 0);
    logic [31:0] data;
    bit error;
    bit cut;
    if (!write) begin
      reg_write(address, value);
    end
    ring_fill = 1;
    fork
      ring_access(write, address, value, data, error, cut);
      begin
        // the access is over six ring cycles after its request at the latest
        wait (ring_state == RING_TAKEN);
        repeat (8) @(posedge ring_clk);
        repeat (phase) @(posedge core_clk);
        core_reset(32);

        // the node can send again five ring cycles after the release at the latest
        repeat (8) @(posedge ring_clk);
        follow_request = make_flit(ring_tag + 4'd1, 0, 0, 0, 0, NODE, address, '0);
        follow_taken = 0;
        ring_fill = 0;
        gap_armed = 1;
      end
    join

    // next access in the slot behind the retry answer
    wait (follow_taken);
    wait (ring_complete);
    if (ring_result_error || ring_result != 0) begin
      fail($sformatf("%s of %h held through rst_n at phase %0d: the next read returned %h error %b, expected 0",
                     write ? "write" : "read", address, phase, ring_result, ring_result_error));
    end
    if (write) begin
      reg_write(address, value);
      reg_expect(address, value);
    end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    int serial;
    moderate_traffic();
    ar_ready_pct = 100;
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ready_through_reset = 1;
    read_error_tiles = '{0, 2};
    power_up();

    // head 3 holds OVERFLOW into the reset
    send_line_errors(3, 65536);
    wait_lines_sent();

    for (int head = 0; head < HEADS; head++) begin
      configure_head(head, 512, 224);
    end
    set_heads(4'hF);
    for (int head = 0; head < HEADS; head++) begin
      plan_lines(head, 0, 0, 223);
    end
    commit_plans();

    // cut a 16-beat write burst after its seventh beat, with three tiles read in full and one of
    // them not yet done; read errors before and after the reset expose a done entry that survives it
    wait (tiles_read >= 3 && w_beat == 7);
    if (tiles_read != 3 || tiles_done >= tiles_read) begin
      fail($sformatf("reset after %0d tiles read and %0d done, expected 3 read and fewer done",
                     tiles_read, tiles_done));
    end
    core_reset(32);
    serial = tiles.size();
    read_error_tiles = '{serial + 1, serial + 4};
    line_queue.push_back(line_descriptor(0, 0, 0));
    id_expect();
    reg_expect(REG_CTRL, 0);
    reg_expect(head_register(3, LINE_ERRORS), 0);
    wait_lines_sent();

    for (int head = 0; head < HEADS; head++) begin
      configure_head(head, 512, 112);
    end
    set_heads(4'hF);
    check_register_range(head_register(0, LINE_ERRORS), 0, 1);
    reg_write(head_register(0, LINE_ERRORS), 32'hFFFF);
    line_errors_exact[0] = 1;
    for (int head = 0; head < HEADS; head++) begin
      plan_lines(head, 3, 0, 111);
    end
    commit_plans();
    wait_tiles_done();

    // responses held through rst_n, the reset falling in ten phases of ring_clk
    for (int phase = 0; phase < 10; phase++) begin
      held_response(0, phase);
      held_response(1, phase);
    end
    end_checks();
  endtask

  // resets during register accesses
  task automatic test_reset_ring();
    logic [31:0] data;
    logic [31:0] remaining;
    bit error;
    bit cut;
    int lost;
    moderate_traffic();
    power_up();
    configure_head(0, 512, 112);
    configure_head(1, 512, 112, 32'h1234_5678);
    set_heads(4'h3);
    plan_lines(0, 0, 0, 111);
    plan_lines(1, 0, 0, 111);
    commit_plans();

    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          ring_access(0, REG_ID, '0, data, error, cut);
          if (!cut && error) begin
            fail($sformatf("read of ID around a ring reset returned %h with the error bit", data));
          end else if (!cut) begin
            check_id(data);
          end
        end
        begin
          wait (ring_state == RING_TAKEN);
          repeat (delay) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      if (delay % 2 == 0) begin
        reg_expect(head_register(1, DEADLINE), 32'h1234_5678);
      end else begin
        reg_write(head_register(1, CREDIT_CFG), 32'h0001_0000 * delay + 32'h0000_0101);
        reg_expect(head_register(1, CREDIT_CFG), 32'h0001_0000 * delay + 32'h0000_0101);
      end
      repeat ($urandom_range(300, 20)) @(posedge core_clk);
    end
    wait_tiles_done();

    // LINE_ERRORS reads cut by a ring reset
    // a reset that stops the request before its access leaves the count, and one after the access
    // loses it, which some delay must show
    lost = 0;
    for (int delay = 0; delay < 6; delay++) begin
      send_line_errors(2, 5);
      wait_lines_sent();
      fork
        ring_access(0, head_register(2, LINE_ERRORS), '0, data, error, cut);
        begin
          wait (ring_state == RING_TAKEN);
          repeat (delay) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      reg_read(head_register(2, LINE_ERRORS), remaining);
      if (!cut && (error || data != 5 || remaining != 0)) begin
        fail($sformatf("LINE_ERRORS read around a ring reset returned %h error %b, then %h", data, error,
                       remaining));
      end else if (cut && remaining == 0) begin
        lost++;
      end else if (cut && remaining != 5) begin
        fail($sformatf("LINE_ERRORS reads %h after a read cut by a ring reset, expected 0 or 5", remaining));
      end
    end
    if (lost == 0) begin
      fail("no ring reset cut a read of LINE_ERRORS after its access");
    end

    // OVERFLOW held through idle cycles and a ring reset
    send_line_errors(2, 65536);
    wait_lines_sent();
    repeat (50) @(posedge qtr_clk_out);
    ring_reset(8);
    repeat (50) @(posedge qtr_clk_out);
    reg_expect(head_register(2, LINE_ERRORS), LINE_OVERFLOW | LINE_COUNT_MAX);
    reg_expect(head_register(2, LINE_ERRORS), 0);

    // rst_n with a request in the mailbox
    fork
      begin
        ring_access(0, head_register(1, DEADLINE), '0, data, error, cut);
      end
      begin
        wait (ring_state == RING_SENT);
        @(posedge ring_clk);
        core_reset(32);
      end
    join
    if (cut || error || data != 0) begin
      fail($sformatf("read across rst_n returned %h error %b cut %b, expected the reset value", data, error, cut));
    end
    if (ring_answer_retries == 0) begin
      fail("request in the mailbox at rst_n was not answered with retry");
    end
    core_reset(32);
    id_expect();
    reg_write(head_register(1, DEADLINE), 32'h0BAD_F00D);
    reg_expect(head_register(1, DEADLINE), 32'h0BAD_F00D);

    configure_head(0, 256, 112);
    set_heads(4'h1);
    plan_lines(0, 0, 0, 111);
    commit_plans();
    wait_tiles_done();
    end_checks();
  endtask

  // both resets, from minimum length to three core cycles longer
  task automatic both_reset(int phase, int length);
    @(posedge qtr_clk_out);
    repeat (phase) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 0;
    ring_rst_n = 0;
    reset_fall = core_index();
    phase_locked = 0;
    flush_expectations();
    fork
      begin
        repeat (length) @(negedge core_clk);
        release_core();
        line_queue.push_back(line_descriptor(0, 0, 0));
      end
      begin
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
  endtask

  task automatic test_reset_both();
    moderate_traffic();
    power_up();
    for (int phase = 0; phase < 4; phase++) begin
      configure_head(0, 512, 224);
      configure_head(1, 512, 112);
      set_heads(4'h3);
      plan_lines(0, phase, 0, 223);
      plan_lines(1, phase, 0, 111);
      commit_plans();
      repeat ($urandom_range(9000, 3000)) @(posedge core_clk);

      // lengths of 35 down to 32 cycles put the release in each phase of the dividers, since they
      // restart at the assertion
      both_reset(phase, 35 - phase);
      id_expect();
      wait_lines_sent();
    end
    configure_head(0, 256, 112);
    configure_head(1, 512, 112);
    set_heads(4'h3);
    check_register_range(head_register(0, LINE_ERRORS), 0, 1);
    reg_write(head_register(0, LINE_ERRORS), 32'hFFFF);
    line_errors_exact[0] = 1;
    plan_lines(0, 9, 0, 111);
    plan_lines(1, 9, 0, 111);
    commit_plans();
    wait_tiles_done();
    end_checks();
  endtask

  // isp gaps and ready drops
  task automatic test_gaps();
    int first;
    int done_before;
    int read_before;
    int frames = QUEUE_STRIPES + 9;
    read_latency_min_ns = 100;
    read_latency_max_ns = 400;
    feed_drop_pct = 15;
    feed_pause_rows = 8;
    feed_pause_cycles = 40;
    ret_gap_pct = 50;
    ret_gap_mode = 1;
    ring_foreign_pct = 10;
    power_up();
    configure_head(0, 1024, 112);
    configure_head(1, 1024, 112);
    set_heads(4'h3);
    plan_lines(0, 0, 0, 111);
    plan_lines(1, 0, 0, 111);
    commit_plans();
    wait (tiles_done >= 3);
    ret_gap_pct = 30;
    ret_gap_mode = 2;
    wait_tiles_done();
    end_checks();

    // desc_out_ready held low while frames of one tile each arrive
    // pairing stops once the four-entry tile-done queue and the output register are full, so 13 tiles
    // are issued, and the last 8 of them end with their done entries waiting. No tile ends while the
    // lines arrive, so at most 8 stripes leave the queue and nine frames more than it holds must fill
    // it and make desc_in_ready wait.
    full_rate();
    desc_wait_limit = 1_000_000;
    desc_in_blocked = 0;
    configure_head(2, 256, 9);
    set_heads(4'h4);
    first = tiles.size();
    done_before = tiles_done;
    read_before = tiles_read;
    desc_out_stall = 1;
    for (int frame = 0; frame < frames; frame++) begin
      plan_lines(2, frame, 0, 8);
    end
    commit_plans();
    for (int cycle = 0; cycle < 150000 && tiles_read - read_before < 13; cycle++) begin
      @(posedge core_clk);
    end
    repeat (2000) @(posedge core_clk);
    check_held_tiles(first, 13, 13, "desc_out_ready low");
    if (!desc_out_valid) begin
      fail("desc_out_valid low with tile-done descriptors queued");
    end
    if (!desc_in_blocked) begin
      fail($sformatf("desc_in_ready never fell while %0d frames of one stripe met a queue of %0d", frames,
                     QUEUE_STRIPES));
    end
    desc_out_stall = 0;
    wait_descriptors(done_before, frames, "desc_out_ready rose");
    wait_tiles_done();
    desc_wait_limit = 2;
    end_checks();
  endtask

  // scheduler order
  task automatic check_order(int first, int expected[$]);
    string seen = "";
    string wanted = "";
    for (int i = first; i < tiles.size(); i++) begin
      seen = {seen, $sformatf("%0d", tiles[i].head)};
    end
    foreach (expected[i]) begin
      wanted = {wanted, $sformatf("%0d", expected[i])};
    end
    $display("issue order %s, expected %s", seen, wanted);
    if (seen != wanted) begin
      fail($sformatf("tile order %s, expected %s", seen, wanted));
    end
  endtask

  // the blocker's first tiles fill the pipeline behind a stalled feed, then the others compete
  task automatic stalled_issue(output int blocked);
    logic [31:0] status;
    wait_lines_sent();
    repeat (200) @(posedge core_clk);
    reg_read(REG_STATUS, status);
    blocked = int'(status[11:8]);
    if (blocked < 1 || blocked > 7) begin
      fail($sformatf("STATUS %h with the feed stalled", status));
      blocked = 1;
    end
    feed_stall = 0;
    wait_tiles_done();
  endtask

  task automatic test_sched();
    int rows[HEADS] = '{21, 25, 18, 19};
    int blocked;
    int done_before;
    int capacity;
    int expected[$];
    int first;
    int order[$];
    logic [31:0] budget[HEADS];
    logic [31:0] status;
    moderate_traffic();
    feed_drop_pct = 0;
    power_up();

    // deadline order, signed slack and ties
    configure_head(3, 2048, rows[3], 32'h0000_0100);
    configure_head(2, 512, rows[2], 32'h9000_0000);
    configure_head(0, 512, rows[0], 32'd20000);
    configure_head(1, 512, rows[1], 32'd20001);
    set_heads(4'hF);
    feed_stall = 1;
    plan_lines(3, 0, 0, rows[3] - 1);
    commit_plans();
    wait_lines_sent();
    repeat (3000) @(posedge core_clk);
    plan_lines(1, 0, 0, rows[1] - 2);
    plan_lines(0, 0, 0, rows[0] - 2);
    commit_plans();
    line_queue.push_back(line_descriptor(1, 0, rows[1] - 1));
    line_queue.push_back(line_descriptor(0, 0, rows[0] - 1));
    plan_lines(2, 0, 0, rows[2] - 1);
    commit_plans();
    wait_lines_sent();
    if (last_accept_qtr[0] - last_accept_qtr[1] != 1) begin
      fail($sformatf("heads 0 and 1 became ready %0d qtr_clk cycles apart, so their deadlines do not tie",
                     last_accept_qtr[0] - last_accept_qtr[1]));
    end
    reg_read(REG_STATUS, status);
    if (status[3:0] != 4'hF) begin
      fail($sformatf("STATUS %h with every head holding a ready stripe", status));
    end
    stalled_issue(blocked);
    for (int i = 0; i < blocked; i++) begin
      expected.push_back(3);
    end
    expected.push_back(2);
    expected.push_back(2);
    for (int i = blocked; i < 8; i++) begin
      expected.push_back(3);
    end
    expected.push_back(0);
    expected.push_back(0);
    expected.push_back(1);
    expected.push_back(1);
    check_order(0, expected);

    // credit before slack
    first = tiles.size();
    set_heads(4'h0);
    reg_write(REG_TILE_COST, 100);
    configure_head(0, 2048, rows[0], 32'd1000000);
    configure_head(1, 512, rows[1], 32'd0);
    configure_head(2, 256, rows[2], 32'd500);
    configure_head(3, 256, rows[3], 32'd2000000);
    set_credit(0, 1000, 1000);
    set_credit(1, 50, 50);
    set_credit(2, 0, 0);
    set_credit(3, 0, 0);
    set_heads(4'hF);
    repeat (1100) @(posedge qtr_clk_out);
    reg_expect(head_register(0, CREDIT), 1000);
    reg_expect(head_register(1, CREDIT), 50);
    feed_stall = 1;
    plan_lines(0, 1, 0, rows[0] - 1);
    commit_plans();
    wait_lines_sent();
    repeat (3000) @(posedge core_clk);
    plan_lines(1, 1, 0, rows[1] - 1);
    commit_plans();
    wait_lines_sent();
    plan_lines(2, 1, 0, rows[2] - 1);
    plan_lines(3, 1, 0, rows[3] - 1);
    commit_plans();
    stalled_issue(blocked);
    expected.delete();
    for (int i = 0; i < 8; i++) begin
      expected.push_back(0);
    end
    expected.push_back(1);
    expected.push_back(1);
    expected.push_back(2);
    expected.push_back(3);
    check_order(first, expected);
    check_register_range(head_register(1, CREDIT), 0, 50);
    check_register_range(head_register(0, CREDIT), 0, 1000);
    reg_expect(head_register(2, CREDIT), 0);
    repeat (1100) @(posedge qtr_clk_out);
    reg_expect(head_register(0, CREDIT), 1000);

    // slack differences of a few cycles
    first = tiles.size();
    set_heads(4'h0);
    reg_write(REG_TILE_COST, 0);
    budget = '{32'd4064, 32'd4000, 32'd4002, 32'd5000};
    configure_head(3, 2048, rows[3], budget[3]);
    for (int head = 0; head < 3; head++) begin
      configure_head(head, 256, rows[head], budget[head]);
    end
    set_heads(4'hF);
    feed_stall = 1;
    plan_lines(3, 2, 0, rows[3] - 1);
    commit_plans();
    wait_lines_sent();
    repeat (3000) @(posedge core_clk);
    plan_lines(1, 2, 0, rows[1] - 2);
    plan_lines(2, 2, 0, rows[2] - 2);
    plan_lines(0, 2, 0, rows[0] - 2);
    commit_plans();
    line_queue.push_back(line_descriptor(1, 2, rows[1] - 1));
    line_queue.push_back(line_descriptor(2, 2, rows[2] - 1));
    line_queue.push_back(line_descriptor(0, 2, rows[0] - 1));
    stalled_issue(blocked);

    // expected order: least deadline first, ties to the lower head
    order = '{0, 1, 2, 3};
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        logic [31:0] deadline_i;
        logic [31:0] deadline_j;
        deadline_i = 32'(last_accept_qtr[order[i]]) + budget[order[i]];
        deadline_j = 32'(last_accept_qtr[order[j]]) + budget[order[j]];
        if ($signed(deadline_j - deadline_i) < 0 ||
            (deadline_j == deadline_i && order[j] < order[i])) begin
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
    end
    expected.delete();
    for (int i = 0; i < blocked; i++) begin
      expected.push_back(3);
    end
    foreach (order[i]) begin
      if (order[i] == 3) begin
        for (int k = blocked; k < 8; k++) begin
          expected.push_back(3);
        end
      end else begin
        expected.push_back(order[i]);
      end
    end
    check_order(first, expected);

    // credit exactly at TILE_COST, and one below it with less slack
    first = tiles.size();
    set_heads(4'h0);
    reg_write(REG_TILE_COST, 64);
    configure_head(0, 2048, rows[0], 32'd1000000);
    configure_head(1, 256, rows[1], 32'd3000);
    configure_head(2, 256, rows[2], 32'd500);
    set_credit(0, 1000, 1000);
    set_credit(1, 64, 64);
    set_credit(2, 63, 63);
    set_heads(4'h7);
    repeat (1100) @(posedge qtr_clk_out);
    reg_expect(head_register(1, CREDIT), 64);
    reg_expect(head_register(2, CREDIT), 63);
    feed_stall = 1;
    plan_lines(0, 3, 0, rows[0] - 1);
    commit_plans();
    wait_lines_sent();
    repeat (3000) @(posedge core_clk);
    plan_lines(1, 3, 0, rows[1] - 1);
    plan_lines(2, 3, 0, rows[2] - 1);
    commit_plans();
    stalled_issue(blocked);
    expected.delete();
    for (int i = 0; i < blocked; i++) begin
      expected.push_back(0);
    end
    expected.push_back(1);
    for (int i = blocked; i < 8; i++) begin
      expected.push_back(0);
    end
    expected.push_back(2);
    check_order(first, expected);
    end_checks();

    // isp holding every return until the tiles it can take have been fed
    full_rate();
    desc_wait_limit = 1_000_000;
    set_heads(4'h2);
    first = tiles.size();
    done_before = tiles_done;
    capacity = isp_capacity;
    isp_return_hold = 1;
    isp_capacity = 9 * TILE_ROWS * ROW_BEATS;
    for (int frame = 4; frame < 14; frame++) begin
      plan_lines(1, frame, 0, rows[1] - 1);
    end
    commit_plans();
    for (int cycle = 0; cycle < 100000; cycle++) begin
      if (tiles.size() - first >= 5 && feed_serial == tiles.size()) begin
        break;
      end
      @(posedge core_clk);
    end
    repeat (2000) @(posedge core_clk);
    check_held_tiles(first, 5, 8, "the isp returns held");
    isp_return_hold = 0;
    isp_capacity = capacity;
    wait_descriptors(done_before, 10, "the isp returns resumed");
    wait_tiles_done();
    desc_wait_limit = 2;
    end_checks();
  endtask

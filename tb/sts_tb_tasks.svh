  // reset bookkeeping
  task automatic release_core();
    rst_n = 1;
    release_index = core_index();
    half_next = release_index + 8;
    qtr_next = release_index + 8;
    phase_locked = 1;
    released_once = 1;
    qtr_at_release = qtr_count;
  endtask

  task automatic flush_expectations();
    resets_seen++;
    foreach (tiles[i]) begin
      if (!tiles[i].done) begin
        tiles[i].lost = 1;
      end
    end
    read_tile = null;
    read_row = 0;
    read_part = 0;
    aw_serial = tiles.size();
    aw_index = 0;
    w_serial = tiles.size();
    w_index = 0;
    w_beat = 0;
    feed_serial = tiles.size();
    feed_row = 0;
    feed_beat = 0;
    done_serial = tiles.size();
    rows_requested = 0;
    rows_read_out = 0;
    for (int head = 0; head < HEADS; head++) begin
      ready_stripes[head].delete();
      next_tile[head] = 0;
      last_line[head] = -1;
      line_height[head] = 0;
      next_stripe[head] = 0;
      line_errors[head] = 0;
      line_errors_exact[head] = 1;
      width_tiles[head] = 0;
      height[head] = 0;
      in_base[head] = '{0, 0};
      out_base[head] = '{0, 0};
      in_stride[head] = 0;
      out_stride[head] = 0;
      deadline[head] = 0;
    end
    head_enabled = '0;
    line_queue.delete();
    line_hold_until = 0;
    tiles_expected = tiles_done;
  endtask

  // resets driven on falling edges
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    rst_n = 0;
    reset_fall = core_index();
    phase_locked = 0;
    flush_expectations();
    repeat (cycles) @(negedge core_clk);
    release_core();
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        repeat (40) @(negedge core_clk);
        release_core();
      end
      begin
        repeat (10) @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
  endtask

  // register access through the ring
  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data,
                             output logic [31:0] result, output bit error, output bit cut);
    wait (ring_state == RING_IDLE);
    ring_tag = ring_tag + 4'd1;
    ring_request = make_flit(ring_tag, 0, 0, 0, write, NODE, address, data);
    ring_retries = 0;
    ring_answer_retries = 0;
    ring_complete = 0;
    ring_cut = 0;
    ring_delay = 0;
    ring_state = RING_SEND;
    wait (ring_complete);
    result = ring_result;
    error = ring_result_error;
    cut = ring_cut;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] result;
    bit error;
    bit cut;
    ring_access(1, address, data, result, error, cut);
    if (error || cut) begin
      fail($sformatf("register write %h = %h: error %b cut %b", address, data, error, cut));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit cut;
    ring_access(0, address, '0, data, error, cut);
    if (error || cut) begin
      fail($sformatf("register read %h: error %b cut %b", address, error, cut));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  function automatic void check_id(logic [31:0] id);
    if (id !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h%s", id, ID_VALUE, id_field_faults(id)));
    end
  endfunction

  task automatic id_expect();
    logic [31:0] id;
    reg_read(REG_ID, id);
    check_id(id);
  endtask

  // configuration
  function automatic longint unsigned standard_in_base(int head, int set);
    return 64'h10_0000_0000 + 64'h1_0000_0000 * longint'(head) + 64'h0_4000_0000 * longint'(set) + 64'h0_0012_3460;
  endfunction

  function automatic longint unsigned standard_out_base(int head, int set);
    return 64'h80_0000_0000 + 64'h1_0000_0000 * longint'(head) + 64'h0_4000_0000 * longint'(set) + 64'h0_0045_6200;
  endfunction

  task automatic set_input_base(int head, int set, longint unsigned base);
    reg_write(head_register(head, set == 0 ? IN_BASE0_LO : IN_BASE1_LO), base[31:0]);
    reg_write(head_register(head, set == 0 ? IN_BASE0_HI : IN_BASE1_HI), {24'b0, base[39:32]});
    in_base[head][set] = base;
  endtask

  task automatic set_output_base(int head, int set, longint unsigned base);
    reg_write(head_register(head, set == 0 ? OUT_BASE0_LO : OUT_BASE1_LO), base[31:0]);
    reg_write(head_register(head, set == 0 ? OUT_BASE0_HI : OUT_BASE1_HI), {24'b0, base[39:32]});
    out_base[head][set] = base;
  endtask

  task automatic set_deadline(int head, logic [31:0] budget);
    reg_write(head_register(head, DEADLINE), budget);
    deadline[head] = budget;
  endtask

  task automatic set_credit(int head, int increment, int maximum);
    reg_write(head_register(head, CREDIT_CFG), {16'(maximum), 16'(increment)});
  endtask

  task automatic set_geometry(int head, int tiles_wide, int rows);
    reg_write(head_register(head, GEOMETRY), {3'b0, 13'(rows), 10'b0, 6'(tiles_wide)});
    width_tiles[head] = tiles_wide;
    height[head] = rows;
  endtask

  task automatic configure_head(int head, int width, int rows, logic [31:0] budget = 32'd100000,
                                longint unsigned input_stride = 0, longint unsigned output_stride = 0);
    if (input_stride == 0) begin
      input_stride = longint'((width * 12 / 8 + 31) / 32 * 32 + 96);
    end
    if (output_stride == 0) begin
      output_stride = longint'(width * 2 + 512);
    end
    set_geometry(head, width / TILE_COLUMNS, rows);
    reg_write(head_register(head, IN_STRIDE), 32'(input_stride));
    in_stride[head] = input_stride;
    reg_write(head_register(head, OUT_STRIDE), 32'(output_stride));
    out_stride[head] = output_stride;
    set_deadline(head, budget);
    for (int set = 0; set < 2; set++) begin
      set_input_base(head, set, standard_in_base(head, set));
      set_output_base(head, set, standard_out_base(head, set));
    end
  endtask

  task automatic set_heads(logic [3:0] enables);
    reg_write(REG_CTRL, {28'b0, enables});
    head_enabled = enables;
  endtask

  // line-done streams
  logic [63:0] plan[HEADS][$];

  task automatic plan_lines(int head, int frame, int first, int last);
    for (int line = first; line <= last; line++) begin
      plan[head].push_back(line_descriptor(head, frame, line));
    end
  endtask

  task automatic plan_line(int head, int frame, int line);
    plan[head].push_back(line_descriptor(head, frame, line));
  endtask

  // heads take turns, one line each
  task automatic commit_plans();
    bit more = 1;
    while (more) begin
      more = 0;
      for (int head = 0; head < HEADS; head++) begin
        if (plan[head].size() > 0) begin
          line_queue.push_back(plan[head].pop_front());
          more = 1;
        end
      end
    end
  endtask

  // lines past every frame, counted and ignored, one a qtr_clk cycle
  task automatic send_line_errors(int head, int count);
    for (int i = 0; i < count; i++) begin
      line_queue.push_back(line_descriptor(head, 0, 16'hFFFF));
    end
  endtask

  task automatic queue_pause(int qtr_cycles);
    line_queue.push_back(line_pause(qtr_cycles));
  endtask

  task automatic wait_lines_sent();
    wait (line_queue.size() == 0 && !desc_in_valid);
    repeat (2) @(posedge qtr_clk_out);
  endtask

  task automatic wait_tiles_done();
    wait_lines_sent();
    wait (tiles_done >= tiles_expected);
    repeat (200) @(posedge core_clk);
  endtask

  // end of run
  task automatic check_coverage();
    foreach (tiles[i]) begin
      tile_c tile = tiles[i];
      if (tile.lost || tile.framing) begin
        continue;
      end
      if (!tile.done) begin
        fail($sformatf("%s never completed", tile.name()));
        continue;
      end
      for (int row = 0; row < tile.output_rows(); row++) begin
        longint unsigned start = tile.out_base + 64'(STRIPE_ROWS * tile.stripe + row) * tile.out_stride +
                                 longint'(ROW_BYTES_OUT * tile.tile);
        for (int beat = -1; beat < 16; beat++) begin
          longint unsigned key = written_key(tile, start + longint'(32 * beat));
          logic [31:0] needed = '1;
          if (beat == -1) begin
            if (tile.first()) begin
              continue;
            end
            needed = 32'hFFFF_0000;
          end else if (beat == 15 && !tile.last()) begin
            needed = 32'h0000_FFFF;
          end
          if (!written.exists(key) || (written[key] & needed) != needed) begin
            fail($sformatf("%s row %0d beat %0d not written", tile.name(), row, beat));
            return;
          end
        end
      end
    end
  endtask

  task automatic end_checks();
    logic [31:0] status;
    if (read_tile != null || read_bursts.size() != 0) begin
      fail("read traffic outstanding at the end");
    end
    if (aw_bursts.size() != 0 || w_complete.size() != 0 || aw_serial != tiles.size() || w_serial != tiles.size()) begin
      fail("write traffic outstanding at the end");
    end
    if (isp_fifo.size() != 0 || feed_serial != tiles.size()) begin
      fail("isp traffic outstanding at the end");
    end
    for (int head = 0; head < HEADS; head++) begin
      if (ready_stripes[head].size() != 0) begin
        fail($sformatf("head %0d: %0d ready stripes never fetched", head, ready_stripes[head].size()));
      end
    end
    if (tiles_done != tiles_expected) begin
      fail($sformatf("%0d tiles done, %0d expected", tiles_done, tiles_expected));
    end
    check_coverage();
    for (int head = 0; head < HEADS; head++) begin
      if (head_enabled[head] && line_errors_exact[head]) begin
        reg_expect(head_register(head, LINE_ERRORS), line_errors_value(line_errors[head]));
        line_errors[head] = 0;
      end
    end
    reg_read(REG_STATUS, status);
    if (status[11:8] != 0 || status[3:0] != 0) begin
      fail($sformatf("STATUS %h at the end: tiles still in flight or stripes ready", status));
    end
    $display("%0d tiles checked, %0d lost to resets, %0d core cycles", tiles_done,
             tiles.size() - tiles_done, core_cycle);
  endtask

  function automatic real feed_busy_pct();
    if (feed_last_cycle <= feed_first_cycle) begin
      return 0.0;
    end
    return 100.0 * real'(feed_beats) / real'(feed_last_cycle - feed_first_cycle + 1);
  endfunction

  task automatic choose_watchdog();
    case (test_name)
      "workload", "backpressure": watchdog_ns = 1_500_000;
      default: watchdog_ns = 600_000;
    endcase

    // register accesses take longer on a slow ring
    if (ring_period_ns > 10.0) begin
      watchdog_ns = longint'(real'(watchdog_ns) * ring_period_ns / 10.0);
    end
  endtask

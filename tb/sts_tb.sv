module sts_tb;
  import sts_tb_pkg::*;

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic         half_clk_out;
  logic         qtr_clk_out;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         rd_axi_arvalid;
  logic         rd_axi_arready = 0;
  logic [39:0]  rd_axi_araddr;
  logic [7:0]   rd_axi_arlen;
  logic         rd_axi_rvalid = 0;
  logic         rd_axi_rready;
  logic [255:0] rd_axi_rdata = '0;
  logic [1:0]   rd_axi_rresp = '0;
  logic         rd_axi_rlast = 0;
  logic         wr_axi_awvalid;
  logic         wr_axi_awready = 0;
  logic [39:0]  wr_axi_awaddr;
  logic [7:0]   wr_axi_awlen;
  logic         wr_axi_wvalid;
  logic         wr_axi_wready = 0;
  logic [255:0] wr_axi_wdata;
  logic [31:0]  wr_axi_wstrb;
  logic         wr_axi_wlast;
  logic         wr_axi_bvalid = 0;
  logic         wr_axi_bready;
  logic [1:0]   wr_axi_bresp = '0;
  logic         isp_feed_valid;
  logic         isp_feed_ready = 0;
  logic [95:0]  isp_feed_data;
  logic [2:0]   isp_feed_user;
  logic         isp_ret_valid = 0;
  logic         isp_ret_ready;
  logic [127:0] isp_ret_data = '0;
  logic [1:0]   isp_ret_user = '0;
  logic         desc_in_valid = 0;
  logic         desc_in_ready;
  logic [63:0]  desc_in_data = '0;
  logic         desc_out_valid;
  logic         desc_out_ready = 0;
  logic [63:0]  desc_out_data;
  logic         ring_in_valid = 0;
  logic [63:0]  ring_in_flit = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_flit;

  sts dut (.*);

  // run options
  string test_name = "workload";
  real period_ns = 1.0;
  int seed = 1;
  longint watchdog_ns = 400_000;

  int read_latency_min_ns = 300;
  int read_latency_max_ns = 1000;
  int ar_ready_pct = 100;
  bit ar_ready_on_valid = 0;
  int ar_stall_max = 0;
  int r_gap_pct = 0;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int b_latency = 20;
  int b_gap_pct = 0;
  int feed_drop_pct = 0;
  int feed_stall_period = 0;
  int feed_stall_length = 0;
  bit feed_stall = 0;
  int feed_pause_rows = 0;
  int feed_pause_cycles = 0;
  int isp_latency = 40;
  int isp_capacity = 96;
  int ret_gap_pct = 0;
  int ret_gap_mode = 0;
  bit isp_return_hold = 0;
  int desc_out_ready_pct = 100;
  bit desc_out_stall = 0;
  int desc_wait_limit = 2;
  int ring_foreign_pct = 0;
  bit ready_through_reset = 0;

  int read_error_tiles[$];
  int write_error_tiles[$];
  int framing_tiles[$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring clock
  // Period, start and jitter come from the seed alone, so a run repeats exactly. A period that comes
  // back within 25 ps of a core edge after one to eight ring cycles is drawn again, because its edges
  // would meet the core and quarter clocks at only a few phases. +ring_period_ns pins the mean period.
  real ring_period_ns = 10.0;
  int ring_jitter_ps = 25;
  int unsigned ring_random = 1;

  function automatic int unsigned next_ring_random();
    ring_random ^= ring_random << 13;
    ring_random ^= ring_random >> 17;
    ring_random ^= ring_random << 5;
    return ring_random;
  endfunction

  function automatic bit ring_period_repeats(int period_ps, int core_ps);
    for (int cycles = 1; cycles <= 8; cycles++) begin
      int offset = (cycles * period_ps) % core_ps;
      if (offset < ring_jitter_ps || core_ps - offset < ring_jitter_ps) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin : ring_clock
    int core_ps;
    int period_ps;
    longint start_ps;
    longint toggle_ps;
    longint last_ps = 0;
    core_ps = int'(period_ns * 1000.0);

    // seed hash
    ring_random = 32'(seed);
    ring_random ^= ring_random >> 16;
    ring_random *= 32'h85EB_CA6B;
    ring_random ^= ring_random >> 13;
    ring_random *= 32'hC2B2_AE35;
    ring_random ^= ring_random >> 16;
    if (ring_random == 0) begin
      ring_random = 32'h9E37_79B9;
    end

    // period and start
    do begin
      period_ps = 9500 + int'(next_ring_random() % 1001);
    end while (ring_period_repeats(period_ps, core_ps));
    if ($value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      period_ps = int'(ring_period_ns * 1000.0);
    end
    ring_period_ns = real'(period_ps) / 1000.0;
    start_ps = longint'(ring_jitter_ps + 1) + longint'(next_ring_random() % 32'(period_ps));
    $display("ring_clk period %0.3f ns, first rise at %0.3f ns (%0d ps after a core_clk rise), jitter %0d ps",
             ring_period_ns, real'(start_ps) / 1000.0, (start_ps + longint'(core_ps / 2)) % longint'(core_ps),
             ring_jitter_ps);

    // rst_n of 32 core cycles must hold the ready level low for more than two ring periods
    if (32.0 * period_ns <= 2.0 * ring_period_ns + 0.004 * ring_jitter_ps) begin
      fail($sformatf("ring period %0.3f ns too long for a 32-cycle rst_n", ring_period_ns));
    end

    // every edge moved from its ideal time by up to the jitter, so the mean period holds
    for (longint toggle = 0; ; toggle++) begin
      toggle_ps = start_ps + toggle * longint'(period_ps) / 2 +
                  longint'(next_ring_random() % 32'(2 * ring_jitter_ps + 1)) - longint'(ring_jitter_ps);
      #(real'(toggle_ps - last_ps) / 1000.0);
      last_ps = toggle_ps;
      ring_clk = ~ring_clk;
    end
  end

  function automatic longint qtr_cycles_of_ring(int cycles);
    return longint'($ceil((real'(cycles) * ring_period_ns + 0.002 * ring_jitter_ps) / (4.0 * period_ns)));
  endfunction

  // failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns BENCH FAIL %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // core edge n is the rising edge at n + 0.5 periods
  function automatic longint core_index();
    return longint'($floor($realtime / period_ns + 0.25));
  endfunction

  // reset state seen by the partner models
  longint reset_fall = 0;
  int resets_seen = 0;
  longint release_index = -100;
  bit released_once = 0;

  function automatic bit dut_in_reset();
    longint n = core_index();
    if (!rst_n) begin
      return n >= reset_fall + 20;
    end
    return released_once && n <= release_index + 12;
  endfunction

  // unit invariants
  // the design's flops are random until their domain's reset first asserts, so its assertions are
  // turned on once core_rst, half_rst and qtr_rst have all asserted, well before the release
  initial begin : invariant_start
    $assertoff;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    fork
      @(posedge half_clk_out);
      @(posedge qtr_clk_out);
    join
    @(negedge core_clk);
    if (rst_n) begin
      fail("rst_n released before every domain reset had asserted");
    end
    $asserton;
  end

  // Divider phase. Edges at E0 and E0+1 still belong to the clock that runs through reset,
  // because the synchronizer's second stage sees the release only at E0+1.
  longint half_last = -1000;
  longint qtr_last = -1000;
  longint half_next = 0;
  longint qtr_next = 0;
  bit phase_locked = 0;
  longint qtr_count = 0;
  longint qtr_at_release = 0;

  always @(posedge half_clk_out) begin : half_phase
    longint n;
    n = core_index();
    if (n >= 16 && n - half_last < 2) begin
      fail($sformatf("half_clk_out period of %0d core cycles at core edge %0d", n - half_last, n));
    end
    if (phase_locked && n >= release_index + 2) begin
      if (n != half_next) begin
        fail($sformatf("half_clk_out rose at core edge %0d, expected %0d (release at edge %0d)",
                       n, half_next, release_index));
      end
      half_next = n + 2;
    end
    half_last = n;
  end

  always @(posedge qtr_clk_out) begin : qtr_phase
    longint n;
    n = core_index();
    if (n >= 16 && n - qtr_last < 4) begin
      fail($sformatf("qtr_clk_out period of %0d core cycles at core edge %0d", n - qtr_last, n));
    end
    if (phase_locked && n >= release_index + 2) begin
      if (n != qtr_next) begin
        fail($sformatf("qtr_clk_out rose at core edge %0d, expected %0d (release at edge %0d)",
                       n, qtr_next, release_index));
      end
      qtr_next = n + 4;
    end
    qtr_last = n;
    qtr_count++;
  end

  always @(posedge core_clk) begin : divider_watch
    longint n;
    n = core_index();
    if (phase_locked && n > half_next) begin
      fail($sformatf("half_clk_out missed core edge %0d", half_next));
      half_next = n + 1;
    end
    if (phase_locked && n > qtr_next) begin
      fail($sformatf("qtr_clk_out missed core edge %0d", qtr_next));
      qtr_next = n + 3;
    end
    if (!rst_n && n >= reset_fall + 16 && (n - half_last > 2 || n - qtr_last > 4)) begin
      fail($sformatf("divided clocks stopped during reset at core edge %0d", n));
      half_last = n;
      qtr_last = n;
    end
    if (n >= 16 && scan_out !== 8'h00) begin
      fail($sformatf("scan_out %h while scan_en is low", scan_out));
    end
  end

  // register mirror
  logic [3:0] head_enabled = '0;
  int width_tiles[HEADS] = '{default: 0};
  int height[HEADS] = '{default: 0};
  longint unsigned in_base[HEADS][2] = '{default: '{default: 0}};
  longint unsigned out_base[HEADS][2] = '{default: '{default: 0}};
  longint unsigned in_stride[HEADS] = '{default: 0};
  longint unsigned out_stride[HEADS] = '{default: 0};
  logic [31:0] deadline[HEADS] = '{default: 0};

  // line intake model
  typedef struct {
    int frame;
    int stripe;
    longint ready_qtr;
  } stripe_t;

  stripe_t ready_stripes[HEADS][$];
  int next_tile[HEADS] = '{default: 0};
  int last_line[HEADS] = '{default: -1};
  int line_height[HEADS] = '{default: 0};
  int next_stripe[HEADS] = '{default: 0};
  int line_errors[HEADS] = '{default: 0};
  bit line_errors_exact[HEADS] = '{default: 1};
  longint last_accept_qtr[HEADS] = '{default: 0};
  int tiles_expected = 0;

  function automatic int stripes_of(int rows);
    return (rows + STRIPE_ROWS - 1) / STRIPE_ROWS;
  endfunction

  function automatic void line_accepted(logic [63:0] descriptor);
    int head = int'(descriptor[33:32]);
    int line = int'(descriptor[15:0]);
    int frame = int'(descriptor[31:16]);
    last_accept_qtr[head] = qtr_count;
    if (height[head] == 0) begin
      line_errors_exact[head] = 0;
      return;
    end
    if (line >= height[head]) begin
      line_errors[head]++;
      return;
    end

    // the end of the previous frame is judged by the height its last line was taken with
    if (line == 0) begin
      if (last_line[head] != -1 && last_line[head] != line_height[head] - 1) begin
        line_errors[head] += 1 + stripes_of(line_height[head]) - next_stripe[head];
      end
      next_stripe[head] = 0;
    end else if (line != last_line[head] + 1) begin
      line_errors[head]++;
    end
    last_line[head] = line;
    line_height[head] = height[head];

    while (next_stripe[head] < stripes_of(line_height[head])) begin
      int needed = STRIPE_ROWS * next_stripe[head] + STRIPE_ROWS + MARGIN_ROWS - 1;
      if (needed > line_height[head] - 1) begin
        needed = line_height[head] - 1;
      end
      if (line < needed) begin
        break;
      end
      ready_stripes[head].push_back('{frame, next_stripe[head], qtr_count});
      tiles_expected += width_tiles[head];
      next_stripe[head]++;
    end
  endfunction

  // tiles in issue order, identified from the read stream
  tile_c tiles[$];
  int tiles_done = 0;

  function automatic tile_c candidate(int head);
    tile_c tile;
    int set;
    if (ready_stripes[head].size() == 0) begin
      return null;
    end
    tile = new();
    tile.serial = tiles.size();
    tile.epoch = resets_seen;
    tile.head = head;
    tile.frame = ready_stripes[head][0].frame;
    tile.stripe = ready_stripes[head][0].stripe;
    tile.tile = next_tile[head];
    tile.width_tiles = width_tiles[head];
    tile.height = height[head];
    set = tile.frame & 1;
    tile.in_base = in_base[head][set];
    tile.out_base = out_base[head][set];
    tile.in_stride = in_stride[head];
    tile.out_stride = out_stride[head];
    foreach (read_error_tiles[i]) begin
      if (read_error_tiles[i] == tile.serial) begin
        tile.read_error = 1;
      end
    end
    foreach (write_error_tiles[i]) begin
      if (write_error_tiles[i] == tile.serial) begin
        tile.write_error = 1;
      end
    end
    foreach (framing_tiles[i]) begin
      if (framing_tiles[i] == tile.serial) begin
        tile.framing = 1;
      end
    end
    return tile;
  endfunction

  function automatic tile_c issue_from_read(longint unsigned address);
    for (int head = 0; head < HEADS; head++) begin
      tile_c tile = candidate(head);
      if (tile != null && tile.read_address(0) == address) begin
        tiles.push_back(tile);
        next_tile[head]++;
        if (next_tile[head] == width_tiles[head]) begin
          next_tile[head] = 0;
          void'(ready_stripes[head].pop_front());
        end
        return tile;
      end
    end
    return null;
  endfunction

  // read slave
  typedef struct {
    longint unsigned address;
    int length;
    longint due;
    int error_beat;
    logic [1:0] error_resp;
    bit tile_end;
  } read_burst_t;

  read_burst_t read_bursts[$];
  int read_beat = 0;
  longint half_cycle = 0;
  tile_c read_tile = null;
  int read_row = 0;
  int read_part = 0;
  bit ar_waiting = 0;
  logic [47:0] ar_held = '0;
  int ar_stall = 0;
  int tiles_read = 0;

  // the feed frees a row slot at the last step of the row, which its credit of five beats lets
  // issue only after beat 28 has left the port, so row k + 40 is requested only after that beat of row k
  longint rows_requested = 0;
  longint rows_read_out = 0;

  function automatic void row_bursts(tile_c tile, int row, int part,
                                     output longint unsigned address, output int length,
                                     output int parts);
    longint unsigned start = tile.read_address(row);
    int offset = int'(start & 4095);
    int first_beats = 12;
    if (offset + ROW_BYTES_IN > 4096) begin
      first_beats = (4096 - offset) / 32;
    end
    parts = first_beats == 12 ? 1 : 2;
    address = part == 0 ? start : start + 32 * first_beats;
    length = (part == 0 ? first_beats : 12 - first_beats) - 1;
  endfunction

  function automatic void accept_read(longint unsigned address, int length);
    read_burst_t burst;
    longint unsigned expected_address;
    int expected_length;
    int parts;
    int latency;
    if (address % 32 != 0) begin
      fail($sformatf("araddr %h not a multiple of 32", address));
    end
    if (length > 11) begin
      fail($sformatf("arlen %0d above 11", length));
    end
    if ((address % 4096) + 64'(32 * (length + 1)) > 64'd4096) begin
      fail($sformatf("read burst at %h length %0d crosses 4 KB", address, length));
    end
    if (read_tile == null) begin
      read_tile = issue_from_read(address);
      read_row = 0;
      read_part = 0;
      if (read_tile == null) begin
        fail($sformatf("read at %h is not the first row of any ready tile", address));
      end
    end
    burst.address = address;
    burst.length = length;
    latency = $urandom_range(read_latency_max_ns, read_latency_min_ns) / 2;
    burst.due = half_cycle + longint'(latency);
    burst.error_beat = -1;
    burst.error_resp = 2'b00;
    burst.tile_end = 0;
    if (read_tile != null) begin
      if (read_part == 0) begin
        if (rows_requested - rows_read_out >= ROW_SLOTS) begin
          fail($sformatf("%s row %0d requested before beat 28 of the row %0d rows earlier left the feed port",
                         read_tile.name(), read_row, ROW_SLOTS));
        end
        rows_requested++;
      end
      row_bursts(read_tile, read_row, read_part, expected_address, expected_length, parts);
      if (address != expected_address || length != expected_length) begin
        fail($sformatf("%s row %0d part %0d: read %h length %0d, expected %h length %0d",
                       read_tile.name(), read_row, read_part, address, length,
                       expected_address, expected_length));
      end
      if (read_tile.read_error && read_row == 50 && read_part == 0) begin
        burst.error_beat = length < 3 ? length : 3;
        burst.error_resp = read_tile.serial % 2 == 0 ? 2'b10 : 2'b11;
      end
      read_part++;
      if (read_part == parts) begin
        read_part = 0;
        read_row++;
        if (read_row == TILE_ROWS) begin
          read_tile = null;
          burst.tile_end = 1;
        end
      end
    end
    read_bursts.push_back(burst);
  endfunction

  always @(posedge half_clk_out) begin : read_slave
    half_cycle++;
    if (!rst_n) begin
      rd_axi_arready <= ready_through_reset;
      rd_axi_rvalid <= 0;
      read_bursts.delete();
      read_beat = 0;
      ar_waiting = 0;
      if (dut_in_reset() && (rd_axi_arvalid || rd_axi_rready)) begin
        fail($sformatf("read port active in reset: arvalid %b rready %b", rd_axi_arvalid, rd_axi_rready));
      end
    end else begin
      if (dut_in_reset() && (rd_axi_arvalid || rd_axi_rready)) begin
        fail($sformatf("read port active before reset release: arvalid %b rready %b",
                       rd_axi_arvalid, rd_axi_rready));
      end
      if (ar_waiting && (!rd_axi_arvalid || {rd_axi_araddr, rd_axi_arlen} != ar_held)) begin
        fail("read address changed or withdrawn before arready");
      end
      ar_waiting = rd_axi_arvalid && !rd_axi_arready;
      ar_held = {rd_axi_araddr, rd_axi_arlen};
      if (rd_axi_arvalid && rd_axi_arready) begin
        accept_read(64'(rd_axi_araddr), int'(rd_axi_arlen));
      end

      // a slave that waits for arvalid, then stalls a random number of cycles
      if (!ar_ready_on_valid) begin
        rd_axi_arready <= chance(ar_ready_pct);
      end else if (rd_axi_arvalid && !rd_axi_arready) begin
        if (ar_stall > 0) begin
          ar_stall--;
        end
        rd_axi_arready <= ar_stall == 0;
      end else begin
        rd_axi_arready <= 0;
        ar_stall = $urandom_range(ar_stall_max, 0);
      end

      if (rd_axi_rvalid && rd_axi_rready) begin
        read_beat++;
        if (read_beat > read_bursts[0].length) begin
          if (read_bursts[0].tile_end) begin
            tiles_read++;
          end
          void'(read_bursts.pop_front());
          read_beat = 0;
        end
      end
      if (!rd_axi_rvalid || rd_axi_rready) begin
        if (read_bursts.size() > 0 && half_cycle >= read_bursts[0].due &&
            (feed_stall || !chance(r_gap_pct))) begin
          rd_axi_rvalid <= 1;
          rd_axi_rdata <= memory_beat(read_bursts[0].address + 32 * read_beat);
          rd_axi_rresp <= read_beat == read_bursts[0].error_beat ? read_bursts[0].error_resp : 2'b00;
          rd_axi_rlast <= read_beat == read_bursts[0].length;
        end else begin
          rd_axi_rvalid <= 0;
        end
      end
    end
  end

  // write slave
  typedef struct {
    int serial;
    bit last_of_tile;
    bit error;
    longint time_half;
  } write_burst_t;

  write_burst_t aw_bursts[$];
  longint w_complete[$];
  int aw_serial = 0;
  int aw_index = 0;
  int w_serial = 0;
  int w_index = 0;
  int w_beat = 0;
  int written[longint unsigned];
  bit aw_waiting = 0;
  logic [47:0] aw_held = '0;
  bit w_waiting = 0;
  logic [288:0] w_held = '0;
  int b_sent = 0;

  function automatic longint unsigned written_key(tile_c tile, longint unsigned address);
    return {13'(tile.epoch), 16'(tile.frame), 35'(address >> 5)};
  endfunction

  function automatic void accept_aw(longint unsigned address, int length);
    tile_c tile;
    longint unsigned expected_address;
    int expected_length;
    int y;
    bit single;
    write_burst_t burst;
    if (address % 32 != 0) begin
      fail($sformatf("awaddr %h not a multiple of 32", address));
    end
    if (length != 0 && length != 15) begin
      fail($sformatf("awlen %0d is neither 0 nor 15", length));
    end
    if ((address % 4096) + 64'(32 * (length + 1)) > 64'd4096) begin
      fail($sformatf("write burst at %h length %0d crosses 4 KB", address, length));
    end
    if (aw_serial >= tiles.size()) begin
      fail($sformatf("write address %h with no tile in flight", address));
      return;
    end
    tile = tiles[aw_serial];
    tile.write_burst(aw_index, expected_address, expected_length, y, single);
    if (address != expected_address || length != expected_length) begin
      fail($sformatf("%s burst %0d: write %h length %0d, expected %h length %0d", tile.name(),
                     aw_index, address, length, expected_address, expected_length));
    end
    burst.serial = tile.serial;
    burst.last_of_tile = aw_index == tile.bursts() - 1;
    burst.error = tile.write_error && aw_index == 5;
    burst.time_half = half_cycle;
    aw_bursts.push_back(burst);
    aw_index++;
    if (aw_index == tile.bursts()) begin
      aw_index = 0;
      aw_serial++;
    end
  endfunction

  function automatic void accept_w(logic [255:0] data, logic [31:0] strobe, bit last);
    tile_c tile;
    longint unsigned address;
    int length;
    int y;
    bit single;
    logic [31:0] expected_strobe;
    logic [255:0] expected;
    longint unsigned key;
    if (w_serial >= tiles.size()) begin
      fail("write data with no tile in flight");
      return;
    end
    tile = tiles[w_serial];
    tile.write_burst(w_index, address, length, y, single);
    expected_strobe = tile.write_strobe(single, w_beat);
    if (strobe != expected_strobe) begin
      fail($sformatf("%s row %0d beat %0d: wstrb %h, expected %h", tile.name(), y, w_beat,
                     strobe, expected_strobe));
    end
    if (last != (w_beat == length)) begin
      fail($sformatf("%s row %0d beat %0d: wlast %b", tile.name(), y, w_beat, last));
    end
    if (!tile.framing) begin
      expected = tile.write_data(single, y, w_beat);
      for (int i = 0; i < 32; i++) begin
        if (expected_strobe[i] && data[8 * i +: 8] != expected[8 * i +: 8]) begin
          fail($sformatf("%s row %0d beat %0d byte %0d: wdata %h, expected %h", tile.name(), y,
                         w_beat, i, data[8 * i +: 8], expected[8 * i +: 8]));
          break;
        end
      end
    end
    key = written_key(tile, address + 32 * w_beat);
    if (written.exists(key)) begin
      if ((written[key] & strobe) != 0) begin
        fail($sformatf("%s row %0d: bytes at %h written twice", tile.name(), y, address + 32 * w_beat));
      end
      written[key] = written[key] | strobe;
    end else begin
      written[key] = strobe;
    end
    w_beat++;
    if (w_beat > length) begin
      w_beat = 0;
      w_complete.push_back(half_cycle);
      w_index++;
      if (w_index == tile.bursts()) begin
        w_index = 0;
        w_serial++;
      end
    end
  endfunction

  always @(posedge half_clk_out) begin : write_slave
    if (!rst_n) begin
      wr_axi_awready <= ready_through_reset;
      wr_axi_wready <= ready_through_reset;
      wr_axi_bvalid <= 0;
      aw_bursts.delete();
      w_complete.delete();
      aw_waiting = 0;
      w_waiting = 0;
      if (dut_in_reset() && (wr_axi_awvalid || wr_axi_wvalid || wr_axi_bready)) begin
        fail($sformatf("write port active in reset: awvalid %b wvalid %b bready %b",
                       wr_axi_awvalid, wr_axi_wvalid, wr_axi_bready));
      end
    end else begin
      if (dut_in_reset() && (wr_axi_awvalid || wr_axi_wvalid || wr_axi_bready)) begin
        fail($sformatf("write port active before reset release: awvalid %b wvalid %b bready %b",
                       wr_axi_awvalid, wr_axi_wvalid, wr_axi_bready));
      end
      if (aw_waiting && (!wr_axi_awvalid || {wr_axi_awaddr, wr_axi_awlen} != aw_held)) begin
        fail("write address changed or withdrawn before awready");
      end
      aw_waiting = wr_axi_awvalid && !wr_axi_awready;
      aw_held = {wr_axi_awaddr, wr_axi_awlen};
      if (w_waiting && (!wr_axi_wvalid || {wr_axi_wdata, wr_axi_wstrb, wr_axi_wlast} != w_held)) begin
        fail("write data changed or withdrawn before wready");
      end
      w_waiting = wr_axi_wvalid && !wr_axi_wready;
      w_held = {wr_axi_wdata, wr_axi_wstrb, wr_axi_wlast};

      if (wr_axi_awvalid && wr_axi_awready) begin
        accept_aw(64'(wr_axi_awaddr), int'(wr_axi_awlen));
      end
      if (wr_axi_wvalid && wr_axi_wready) begin
        accept_w(wr_axi_wdata, wr_axi_wstrb, wr_axi_wlast);
      end
      wr_axi_awready <= chance(aw_ready_pct);
      wr_axi_wready <= chance(w_ready_pct);

      if (wr_axi_bvalid && wr_axi_bready) begin
        write_burst_t burst;
        burst = aw_bursts.pop_front();
        void'(w_complete.pop_front());
        b_sent++;
        if (burst.last_of_tile) begin
          tiles[burst.serial].writes_done = 1;
          tiles[burst.serial].last_response_qtr = qtr_count;
        end
      end
      if (!wr_axi_bvalid || wr_axi_bready) begin
        if (aw_bursts.size() > 0 && w_complete.size() > 0 &&
            half_cycle >= aw_bursts[0].time_half + longint'(b_latency) &&
            half_cycle >= w_complete[0] + longint'(b_latency) && !chance(b_gap_pct)) begin
          wr_axi_bvalid <= 1;
          wr_axi_bresp <= aw_bursts[0].error ? 2'b10 : 2'b00;
        end else begin
          wr_axi_bvalid <= 0;
        end
      end
    end
  end

  // isp model
  typedef struct {
    logic [127:0] data;
    logic [1:0] user;
    longint due;
    int serial;
    bit last;
  } return_beat_t;

  return_beat_t isp_fifo[$];
  longint core_cycle = 0;
  int feed_serial = 0;
  int feed_row = 0;
  int feed_beat = 0;
  bit feed_waiting = 0;
  logic [98:0] feed_held = '0;
  bit feed_dropped = 0;
  int feed_pause = 0;
  int return_gap = 0;
  longint feed_first_cycle = -1;
  longint feed_last_cycle = -1;
  longint feed_beats = 0;
  longint tile_gap_max = 0;
  int tile_gaps = 0;

  function automatic void take_feed(logic [95:0] data, logic [2:0] user);
    tile_c tile;
    logic [95:0] expected_data;
    logic [2:0] expected_user;
    return_beat_t beat;
    if (feed_serial >= tiles.size()) begin
      fail("feed beat for a tile that was never read");
      return;
    end
    tile = tiles[feed_serial];
    expected_data = tile.feed_beat(feed_row, feed_beat);
    expected_user = tile.feed_user(feed_row, feed_beat);
    if (user != expected_user) begin
      fail($sformatf("%s row %0d beat %0d: isp_feed_user %b, expected %b", tile.name(), feed_row,
                     feed_beat, user, expected_user));
    end
    if (data != expected_data) begin
      fail($sformatf("%s row %0d beat %0d: isp_feed_data %h, expected %h", tile.name(), feed_row,
                     feed_beat, data, expected_data));
    end

    if (feed_first_cycle < 0) begin
      feed_first_cycle = core_cycle;
    end else if (feed_row == 0 && feed_beat == 0) begin
      if (core_cycle - feed_last_cycle - 1 > tile_gap_max) begin
        tile_gap_max = core_cycle - feed_last_cycle - 1;
      end
      tile_gaps++;
    end
    feed_last_cycle = core_cycle;
    feed_beats++;

    for (int i = 0; i < 8; i++) begin
      beat.data[16 * i +: 16] = {pixel_tag(feed_row, 8 * feed_beat + i), data[12 * i +: 12]};
    end
    beat.user = user[1:0];
    if (tile.framing && feed_row == 50 && feed_beat == 0) begin
      beat.user[0] = 0;
    end
    beat.due = core_cycle + longint'(isp_latency);
    beat.serial = tile.serial;
    beat.last = feed_row == TILE_ROWS - 1 && feed_beat == ROW_BEATS - 1;
    isp_fifo.push_back(beat);

    // ready held low before beat 28 of some rows
    if (feed_beat == 27 && feed_pause_rows > 0 && feed_row % feed_pause_rows == 0) begin
      feed_pause = feed_pause_cycles;
    end
    if (feed_beat == 28) begin
      rows_read_out++;
    end

    feed_beat++;
    if (feed_beat == ROW_BEATS) begin
      feed_beat = 0;
      feed_row++;
      if (feed_row == TILE_ROWS) begin
        feed_row = 0;
        feed_serial++;
      end
    end
  endfunction

  function automatic int next_return_gap();
    case (ret_gap_mode)
      1: return 1;
      2: return 2 * $urandom_range(2, 0) + 1;
      default: return 0;
    endcase
  endfunction

  always @(posedge core_clk) begin : isp_model
    core_cycle++;
    if (feed_stall_period > 0) begin
      feed_stall = (core_cycle % longint'(feed_stall_period)) < longint'(feed_stall_length);
    end
    if (!rst_n) begin
      isp_feed_ready <= 0;
      isp_ret_valid <= 0;
      isp_fifo.delete();
      feed_waiting = 0;
      feed_pause = 0;
      return_gap = 0;
      if (dut_in_reset() && (isp_feed_valid || isp_ret_ready)) begin
        fail($sformatf("isp ports active in reset: isp_feed_valid %b isp_ret_ready %b",
                       isp_feed_valid, isp_ret_ready));
      end
    end else begin
      if (dut_in_reset() && (isp_feed_valid || isp_ret_ready)) begin
        fail($sformatf("isp ports active before reset release: isp_feed_valid %b isp_ret_ready %b",
                       isp_feed_valid, isp_ret_ready));
      end
      if (feed_waiting && (!isp_feed_valid || {isp_feed_data, isp_feed_user} != feed_held)) begin
        fail("isp feed beat changed or withdrawn before isp_feed_ready");
      end
      feed_waiting = isp_feed_valid && !isp_feed_ready;
      feed_held = {isp_feed_data, isp_feed_user};
      if (isp_feed_valid && isp_feed_ready) begin
        take_feed(isp_feed_data, isp_feed_user);
      end
      feed_dropped = !feed_dropped && chance(feed_drop_pct);
      isp_feed_ready <= !feed_stall && !feed_dropped && feed_pause == 0 && isp_fifo.size() < isp_capacity;
      if (feed_pause > 0) begin
        feed_pause--;
      end

      if (isp_ret_valid && isp_ret_ready) begin
        if (isp_fifo[0].last) begin
          tiles[isp_fifo[0].serial].returns_done = 1;
          tiles[isp_fifo[0].serial].last_return_qtr = qtr_count;
        end
        void'(isp_fifo.pop_front());
        if (chance(ret_gap_pct)) begin
          return_gap = next_return_gap();
        end
      end
      if (!isp_ret_valid || isp_ret_ready) begin
        if (return_gap > 0) begin
          return_gap--;
          isp_ret_valid <= 0;
        end else if (!isp_return_hold && isp_fifo.size() > 0 && core_cycle >= isp_fifo[0].due) begin
          isp_ret_valid <= 1;
          isp_ret_data <= isp_fifo[0].data;
          isp_ret_user <= isp_fifo[0].user;
        end else begin
          isp_ret_valid <= 0;
        end
      end
    end
  end

  // descriptor ports
  logic [63:0] line_queue[$];
  longint line_hold_until = 0;
  int desc_wait = 0;
  int done_serial = 0;
  bit desc_out_waiting = 0;
  logic [63:0] desc_out_held = '0;
  longint desc_presented = 0;
  longint desc_last_accept = 0;
  bit desc_in_blocked = 0;

  function automatic logic [63:0] line_descriptor(int head, int frame, int line);
    return {30'b0, 2'(head), 16'(frame), 16'(line)};
  endfunction

  // a pause in the line stream, marked in the reserved bits
  function automatic logic [63:0] line_pause(int qtr_cycles);
    return {1'b1, 31'b0, 32'(qtr_cycles)};
  endfunction

  function automatic void tile_done(logic [63:0] descriptor);
    tile_c tile;
    logic [26:0] stamp;
    longint finish;
    longint earliest;
    longint latest;
    longint window;
    while (done_serial < tiles.size() && tiles[done_serial].lost) begin
      done_serial++;
    end
    if (done_serial >= tiles.size()) begin
      fail($sformatf("tile-done %h with no tile in flight", descriptor));
      return;
    end
    tile = tiles[done_serial];
    done_serial++;
    if (descriptor[7:0] != 8'(tile.tile) || descriptor[15:8] != 8'(tile.stripe) ||
        descriptor[31:16] != 16'(tile.frame) || descriptor[33:32] != 2'(tile.head)) begin
      fail($sformatf("tile-done %h: head %0d frame %0d stripe %0d tile %0d, expected %s", descriptor,
                     descriptor[33:32], descriptor[31:16], descriptor[15:8], descriptor[7:0],
                     tile.name()));
    end
    if (descriptor[36:34] != {tile.framing, tile.write_error, tile.read_error}) begin
      fail($sformatf("%s: tile-done flags framing %b write %b read %b, expected %b %b %b",
                     tile.name(), descriptor[36], descriptor[35], descriptor[34], tile.framing,
                     tile.write_error, tile.read_error));
    end
    if (!tile.writes_done || !tile.returns_done) begin
      fail($sformatf("%s: tile-done before its last write response or isp return beat", tile.name()));
    end else begin
      finish = tile.last_response_qtr > tile.last_return_qtr ? tile.last_response_qtr : tile.last_return_qtr;
      stamp = descriptor[63:37];
      earliest = finish - qtr_at_release - 4;
      latest = qtr_count - qtr_at_release + 4;
      window = longint'(27'(stamp - 27'(earliest)));
      if (window > latest - earliest) begin
        fail($sformatf("%s: tile-done time %0d outside %0d to %0d", tile.name(), stamp, earliest, latest));
      end
      if (desc_last_accept <= finish && desc_presented > finish + 9) begin
        fail($sformatf("%s: tile-done sent %0d qtr_clk cycles after the end of the tile", tile.name(),
                       desc_presented - finish));
      end
    end
    tile.done = 1;
    tiles_done++;
  endfunction

  always @(posedge qtr_clk_out) begin : descriptor_ports
    if (!rst_n) begin
      desc_in_valid <= 0;
      desc_out_ready <= 0;
      desc_wait = 0;
      desc_out_waiting = 0;
      if (dut_in_reset() && (desc_in_ready || desc_out_valid)) begin
        fail($sformatf("descriptor ports active in reset: desc_in_ready %b desc_out_valid %b",
                       desc_in_ready, desc_out_valid));
      end
    end else begin
      if (dut_in_reset() && (desc_in_ready || desc_out_valid)) begin
        fail($sformatf("descriptor ports active before reset release: desc_in_ready %b desc_out_valid %b",
                       desc_in_ready, desc_out_valid));
      end
      if (desc_in_valid && desc_in_ready) begin
        line_accepted(desc_in_data);
      end
      if (desc_in_valid && !desc_in_ready && !dut_in_reset()) begin
        desc_wait++;
        if (desc_wait >= 8) begin
          desc_in_blocked = 1;
        end
        if (desc_wait == desc_wait_limit + 1) begin
          fail($sformatf("desc_in_ready low for %0d qtr_clk cycles with a descriptor waiting", desc_wait));
        end
      end else begin
        desc_wait = 0;
      end
      if (!desc_in_valid || desc_in_ready) begin
        desc_in_valid <= 0;
        while (line_queue.size() > 0 && qtr_count >= line_hold_until) begin
          logic [63:0] next;
          next = line_queue.pop_front();
          if (next[63]) begin
            line_hold_until = qtr_count + longint'(next[31:0]);
          end else begin
            desc_in_valid <= 1;
            desc_in_data <= next;
            break;
          end
        end
      end

      if (desc_out_waiting && (!desc_out_valid || desc_out_data != desc_out_held)) begin
        fail("tile-done descriptor changed or withdrawn before desc_out_ready");
      end
      if (desc_out_valid && !desc_out_waiting) begin
        desc_presented = qtr_count;
      end
      desc_out_waiting = desc_out_valid && !desc_out_ready;
      desc_out_held = desc_out_data;
      if (desc_out_valid && desc_out_ready) begin
        tile_done(desc_out_data);
        desc_last_accept = qtr_count;
      end
      desc_out_ready <= !desc_out_stall && chance(desc_out_ready_pct);
    end
  end

  // register ring master
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_REQUEST = 1;
  localparam int SLOT_PROBE = 2;
  localparam int SLOT_FOREIGN = 3;
  localparam int SLOT_GAP = 4;
  localparam int SLOT_FOLLOW = 5;
  localparam int RING_IDLE = 0;
  localparam int RING_SEND = 1;
  localparam int RING_SENT = 2;
  localparam int RING_TAKEN = 3;

  int slot_kind[4] = '{default: SLOT_EMPTY};
  logic [63:0] slot_flit[4] = '{default: '0};
  longint ring_edge = 0;
  int ring_reset_cycles = 0;
  bit ring_armed = 0;
  int ring_state = RING_IDLE;
  logic [63:0] ring_request = '0;
  logic [3:0] ring_tag = '0;
  int ring_delay = 0;
  int ring_wait = 0;
  int ring_retries = 0;
  int ring_answer_retries = 0;
  bit ring_complete = 0;
  bit ring_cut = 0;
  logic [31:0] ring_result = '0;
  bit ring_result_error = 0;
  bit probe_armed = 0;
  bit probe_next = 0;
  bit probe_write = 0;
  logic [15:0] probe_address = REG_ID;
  logic [31:0] probe_data = '0;
  int probes_refused = 0;

  // full ring, then one empty slot and a request right behind it
  bit ring_fill = 0;
  bit gap_armed = 0;
  bit follow_next = 0;
  bit follow_taken = 0;
  logic [63:0] follow_request = '0;

  function automatic logic [63:0] foreign_flit();
    logic [63:0] flit = {$urandom, $urandom};
    case ($urandom_range(2, 0))
      0: if (flit[55:48] == NODE) flit[55:48] = 8'h11;
      1: flit[57] = 1;
      default: begin
        flit[55:48] = NODE;
        flit[58] = 1;
      end
    endcase
    return flit;
  endfunction

  function automatic void ring_observe(int kind, logic [63:0] sent, logic out_valid, logic [63:0] out_flit);
    case (kind)
      SLOT_FOREIGN: begin
        if (!out_valid || out_flit != sent) begin
          fail($sformatf("ring flit %h not passed on unchanged (got valid %b %h)", sent, out_valid, out_flit));
        end
      end
      SLOT_PROBE: begin
        if (!out_valid || !is_retry_answer(sent, out_flit)) begin
          fail($sformatf("request %h behind a busy mailbox came back as valid %b %h, expected retry answer %h",
                         sent, out_valid, out_flit, retry_answer(sent)));
        end else if (ring_state == RING_TAKEN) begin
          probes_refused++;
        end
      end
      SLOT_GAP: begin
        if (ring_state != RING_TAKEN) begin
          fail("empty slot after a full ring with no request in the mailbox");
        end else if (!out_valid || !is_retry_answer(ring_request, out_flit)) begin
          fail($sformatf("request %h held through rst_n left as valid %b %h in the first empty slot, expected %h",
                         ring_request, out_valid, out_flit, retry_answer(ring_request)));
        end
        ring_state = RING_IDLE;
        ring_complete = 1;
      end
      SLOT_FOLLOW: begin
        ring_tag = sent[63:60];
        ring_request = sent;
        ring_complete = 0;
        ring_retries = 0;
        ring_answer_retries = 0;
        if (!out_valid) begin
          ring_state = RING_TAKEN;
          ring_wait = 0;
        end else begin
          fail($sformatf("request %h in the slot after the retry answer came back as %h, expected an empty slot",
                         sent, out_flit));
          ring_state = RING_SEND;
          ring_delay = 0;
        end
        follow_taken = 1;
      end
      SLOT_REQUEST: begin
        if (!out_valid) begin
          ring_state = RING_TAKEN;
          ring_wait = 0;
        end else if (is_retry_answer(sent, out_flit)) begin
          ring_retries++;
          ring_state = RING_SEND;
          ring_delay = $urandom_range(3, 0);
        end else begin
          fail($sformatf("request %h came back as %h, expected an empty slot or the retry answer %h", sent,
                         out_flit, retry_answer(sent)));
          ring_state = RING_SEND;
        end
      end
      default: begin
        if (out_valid) begin
          if (ring_state == RING_TAKEN && out_flit[57] && out_flit[63:60] == ring_request[63:60]) begin
            if (out_flit[55:48] != NODE || out_flit[47:32] != ring_request[47:32] ||
                out_flit[56] != ring_request[56]) begin
              fail($sformatf("response %h to request %h names another node, address or access", out_flit,
                             ring_request));
            end
            if (out_flit[58]) begin
              if (out_flit[59]) begin
                fail($sformatf("retry answer %h to request %h has error set", out_flit, ring_request));
              end
              ring_retries++;
              ring_answer_retries++;
              ring_state = RING_SEND;
              ring_delay = $urandom_range(3, 0);
            end else begin
              if (ring_request[56] && !out_flit[59] && out_flit[31:0] != ring_request[31:0]) begin
                fail($sformatf("write response %h does not carry the written data %h", out_flit,
                               ring_request[31:0]));
              end
              ring_result = out_flit[31:0];
              ring_result_error = out_flit[59];
              ring_state = RING_IDLE;
              ring_complete = 1;
            end
          end else begin
            fail($sformatf("unexpected flit %h in an empty ring slot", out_flit));
          end
        end
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_master
    int slot;
    bit occupied;
    ring_edge++;
    slot = int'(ring_edge % 4);
    if (!ring_rst_n) begin
      ring_in_valid <= 0;
      ring_in_flit <= '0;
      slot_kind = '{default: SLOT_EMPTY};
      ring_reset_cycles++;
      if (ring_reset_cycles >= 4) begin
        ring_armed = 1;
        if (ring_out_valid) begin
          fail("ring_out_valid high during ring reset");
        end
      end
      if (ring_state != RING_IDLE) begin
        ring_state = RING_IDLE;
        ring_cut = 1;
        ring_complete = 1;
      end
      probe_next = 0;
    end else begin
      ring_reset_cycles = 0;
      if (ring_armed) begin
        ring_observe(slot_kind[(slot + 2) % 4], slot_flit[(slot + 2) % 4], ring_out_valid, ring_out_flit);
      end
      if (ring_state == RING_TAKEN) begin
        ring_wait++;
        if (ring_wait == 2000) begin
          fail($sformatf("no response to ring request %h", ring_request));
          ring_state = RING_SEND;
          ring_delay = 0;
        end
      end

      slot_kind[slot] = SLOT_EMPTY;
      if (follow_next) begin
        slot_kind[slot] = SLOT_FOLLOW;
        slot_flit[slot] = follow_request;
        follow_next = 0;
      end else if (gap_armed) begin
        slot_kind[slot] = SLOT_GAP;
        gap_armed = 0;
        follow_next = 1;
      end else if (ring_state == RING_SEND && ring_delay == 0) begin
        slot_kind[slot] = SLOT_REQUEST;
        slot_flit[slot] = ring_request;
        ring_state = RING_SENT;
        probe_next = probe_armed;
        probe_armed = 0;
      end else if (probe_next) begin
        slot_kind[slot] = SLOT_PROBE;
        slot_flit[slot] = make_flit(ring_tag + 4'd8, 0, 0, 0, probe_write, NODE, probe_address, probe_data);
        probe_next = 0;
      end else if (ring_fill || chance(ring_foreign_pct)) begin
        slot_kind[slot] = SLOT_FOREIGN;
        slot_flit[slot] = foreign_flit();
      end
      if (ring_state == RING_SEND && ring_delay > 0) begin
        ring_delay--;
      end
      occupied = slot_kind[slot] != SLOT_EMPTY && slot_kind[slot] != SLOT_GAP;
      ring_in_valid <= occupied;
      ring_in_flit <= occupied ? slot_flit[slot] : '0;
    end
  end

  `include "sts_tb_tasks.svh"
  `include "sts_tb_tests.svh"

  initial begin : main
    void'($urandom(seed));
    choose_watchdog();
    fork
      begin
        #(watchdog_ns);
        $display("%0.3f ns BENCH FAIL watchdog: test %s did not finish", $realtime, test_name);
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "edges": test_edges();
      "split4k": test_split4k();
      "errors": test_errors();
      "lines": test_lines();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "gaps": test_gaps();
      "sched": test_sched();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

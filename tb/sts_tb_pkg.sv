package sts_tb_pkg;

  localparam int TILE_ROWS = 128;
  localparam int STRIPE_ROWS = 112;
  localparam int MARGIN_ROWS = 8;
`ifdef STS_QUEUE_DEPTH
  localparam int QUEUE_STRIPES = `STS_QUEUE_DEPTH;
`else
  localparam int QUEUE_STRIPES = 6;
`endif
  localparam int ROW_BEATS = 34;
  localparam int ROW_SLOTS = 40;
  localparam int TILE_COLUMNS = 256;
  localparam int OVERLAP_COLUMNS = 16;
  localparam int CROP_COLUMNS = 8;
  localparam int ROW_BYTES_IN = 384;
  localparam int ROW_BYTES_OUT = 512;
  localparam int HEADS = 4;
  localparam logic [7:0] NODE = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5354_5320;
  localparam logic [23:0] BLOCK_CODE = 24'h53_5453;
  localparam logic [3:0] FULL_LAYER_REVISION = 4'd2;
  localparam logic [3:0] METAL_REVISION = 4'd0;
  localparam logic [31:0] LINE_COUNT_MAX = 32'h0000_FFFF;
  localparam logic [31:0] LINE_OVERFLOW = 32'h0001_0000;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h001;
  localparam logic [15:0] REG_TILE_COST = 16'h002;
  localparam logic [15:0] REG_TIME = 16'h003;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam int IN_BASE0_LO = 0;
  localparam int IN_BASE0_HI = 1;
  localparam int IN_BASE1_LO = 2;
  localparam int IN_BASE1_HI = 3;
  localparam int OUT_BASE0_LO = 4;
  localparam int OUT_BASE0_HI = 5;
  localparam int OUT_BASE1_LO = 6;
  localparam int OUT_BASE1_HI = 7;
  localparam int IN_STRIDE = 8;
  localparam int OUT_STRIDE = 9;
  localparam int GEOMETRY = 10;
  localparam int DEADLINE = 11;
  localparam int CREDIT_CFG = 12;
  localparam int CREDIT = 13;
  localparam int LINE_ERRORS = 14;
  localparam int QUEUE = 15;

  function automatic logic [15:0] head_register(int head, int offset);
    return 16'h010 + 16'(16 * head) + 16'(offset);
  endfunction

  // LINE_ERRORS after a number of line errors since its last access
  function automatic logic [31:0] line_errors_value(int count);
    if (count > int'(LINE_COUNT_MAX)) begin
      return LINE_OVERFLOW | LINE_COUNT_MAX;
    end
    return 32'(count);
  endfunction

  // fields of an ID reading that differ from this release's
  function automatic string id_field_faults(logic [31:0] id);
    string faults = "";
    if (id[31:8] !== BLOCK_CODE) begin
      faults = {faults, $sformatf(", block code %h, expected %h", id[31:8], BLOCK_CODE)};
    end
    if (id[7:4] !== FULL_LAYER_REVISION) begin
      faults = {faults, $sformatf(", full-layer revision %0d, expected %0d", id[7:4], FULL_LAYER_REVISION)};
    end
    if (id[3:0] !== METAL_REVISION) begin
      faults = {faults, $sformatf(", metal revision %0d, expected %0d", id[3:0], METAL_REVISION)};
    end
    return faults;
  endfunction

  // writable bits of head registers
  function automatic logic [31:0] head_register_mask(int offset);
    case (offset)
      IN_BASE0_LO, IN_BASE1_LO: return 32'hFFFF_FFE0;
      OUT_BASE0_LO, OUT_BASE1_LO: return 32'hFFFF_FE00;
      IN_BASE0_HI, IN_BASE1_HI, OUT_BASE0_HI, OUT_BASE1_HI: return 32'h0000_00FF;
      IN_STRIDE: return 32'h00FF_FFE0;
      OUT_STRIDE: return 32'h00FF_FE00;
      GEOMETRY: return 32'h1FFF_003F;
      DEADLINE, CREDIT_CFG: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // ring flits
  function automatic logic [63:0] make_flit(logic [3:0] tag, bit error, bit retry, bit response,
                                            bit write, logic [7:0] node, logic [15:0] address,
                                            logic [31:0] data);
    return {tag, error, retry, response, write, node, address, data};
  endfunction

  function automatic bit fresh_request(logic [63:0] flit);
    return flit[55:48] == NODE && !flit[57] && !flit[58];
  endfunction

  localparam logic [63:0] RESPONSE_BIT = 64'h1 << 57;
  localparam logic [63:0] RETRY_BIT = 64'h1 << 58;
  localparam logic [63:0] ERROR_BIT = 64'h1 << 59;

  function automatic logic [63:0] retry_answer(logic [63:0] request);
    return (request | RESPONSE_BIT | RETRY_BIT) & ~ERROR_BIT;
  endfunction

  // the data field of a read's retry answer is undefined
  function automatic bit is_retry_answer(logic [63:0] request, logic [63:0] flit);
    logic [63:0] mask = request[56] ? '1 : 64'hFFFF_FFFF_0000_0000;
    return (flit & mask) == (retry_answer(request) & mask);
  endfunction

  // every memory byte is a hash of its address
  function automatic longint unsigned mix(longint unsigned value);
    value = value ^ (value >> 33);
    value = value * 64'hFF51_AFD7_ED55_8CCD;
    value = value ^ (value >> 33);
    value = value * 64'hC4CE_B9FE_1A85_EC53;
    value = value ^ (value >> 33);
    return value;
  endfunction

  function automatic logic [7:0] memory_byte(longint unsigned address);
    longint unsigned word = mix(address >> 3);
    return word[6'(8 * (address & 7)) +: 8];
  endfunction

  function automatic logic [255:0] memory_beat(longint unsigned address);
    logic [255:0] beat;
    for (int i = 0; i < 4; i++) begin
      beat[64 * i +: 64] = mix((address >> 3) + longint'(i));
    end
    return beat;
  endfunction

  // reflection at the frame edges
  function automatic int mirror(int position, int size);
    while (position < 0 || position > size - 1) begin
      if (position < 0) begin
        position = -position;
      end else begin
        position = 2 * (size - 1) - position;
      end
    end
    return position;
  endfunction

  // output pixels carry a tag of their place in the isp tile so that the crop is exact
  function automatic logic [3:0] pixel_tag(int row, int column);
    return 4'((column >> 5) ^ (row >> 3));
  endfunction

  class tile_c;
    int serial;
    int epoch;
    int head;
    int frame;
    int stripe;
    int tile;
    int width_tiles;
    int height;
    longint unsigned in_base;
    longint unsigned in_stride;
    longint unsigned out_base;
    longint unsigned out_stride;
    bit read_error;
    bit write_error;
    bit framing;
    bit lost;
    bit done;
    bit writes_done;
    bit returns_done;
    longint last_response_qtr;
    longint last_return_qtr;

    function bit first();
      return tile == 0;
    endfunction

    function bit last();
      return tile == width_tiles - 1;
    endfunction

    function int output_rows();
      int rows = height - STRIPE_ROWS * stripe;
      return rows < STRIPE_ROWS ? rows : STRIPE_ROWS;
    endfunction

    function int frame_row(int tile_row);
      return mirror(STRIPE_ROWS * stripe + tile_row - MARGIN_ROWS, height);
    endfunction

    function longint unsigned read_address(int tile_row);
      return in_base + longint'(frame_row(tile_row)) * in_stride + longint'(ROW_BYTES_IN * tile);
    endfunction

    function logic [11:0] raw(int y, int x);
      longint unsigned bit_offset = 12 * longint'(x);
      longint unsigned address = in_base + longint'(y) * in_stride + (bit_offset >> 3);
      logic [15:0] pair = {memory_byte(address + 1), memory_byte(address)};
      return 12'(pair >> (bit_offset & 7));
    endfunction

    // feed beat j of tile row r
    function logic [95:0] feed_beat(int r, int j);
      logic [95:0] beat;
      int y = frame_row(r);
      for (int i = 0; i < 8; i++) begin
        int x = TILE_COLUMNS * tile + 8 * j + i - OVERLAP_COLUMNS;
        if (x < 0) begin
          x = -x;
        end
        beat[12 * i +: 12] = raw(y, x);
      end
      return beat;
    endfunction

    function logic [2:0] feed_user(int r, int j);
      return {last(), r == 0 && j == 0, j == 0};
    endfunction

    // write bursts of one output row
    function int bursts_per_row();
      return first() ? 1 : 2;
    endfunction

    function int bursts();
      return output_rows() * bursts_per_row();
    endfunction

    function void write_burst(int index, output longint unsigned address, output int length,
                              output int y, output bit single);
      int row = index / bursts_per_row();
      single = !first() && (index % 2 == 0);
      y = STRIPE_ROWS * stripe + row;
      address = out_base + longint'(y) * out_stride + longint'(ROW_BYTES_OUT * tile);
      if (single) begin
        address = address - 32;
      end
      length = single ? 0 : 15;
    endfunction

    function logic [31:0] write_strobe(bit single, int beat);
      if (single) begin
        return 32'hFFFF_0000;
      end
      if (beat == 15 && !last()) begin
        return 32'h0000_FFFF;
      end
      return 32'hFFFF_FFFF;
    endfunction

    // isp output {tag, raw} of each kept column
    function logic [255:0] write_data(bit single, int y, int beat);
      logic [255:0] data = '0;
      int r = y - STRIPE_ROWS * stripe + MARGIN_ROWS;
      for (int p = 0; p < 16; p++) begin
        int x;
        int k;
        if (single) begin
          if (p < 8) begin
            continue;
          end
          x = TILE_COLUMNS * tile - CROP_COLUMNS + p - 8;
        end else begin
          x = TILE_COLUMNS * tile + 16 * beat + p;
        end
        k = x - TILE_COLUMNS * tile + OVERLAP_COLUMNS;
        data[16 * p +: 16] = {pixel_tag(r, k), raw(y, x)};
      end
      return data;
    endfunction

    function string name();
      return $sformatf("head %0d frame %0d stripe %0d tile %0d", head, frame, stripe, tile);
    endfunction
  endclass

endpackage

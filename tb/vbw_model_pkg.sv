// ----------------------------------------------------------------------------
// vbw_model_pkg.sv : reference model of tiles, slots and registers
// ----------------------------------------------------------------------------

package vbw_model_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam bit [31:0] ID_VALUE          = 32'h5642_5701;
  localparam bit [31:0] CLEAR_DEPTH_RESET = 32'h00FF_FFFF;
  localparam bit [23:0] DEPTH_MAX         = 24'hFF_FFFF;

  localparam bit [7:0]  REG_ID          = 8'h00;
  localparam bit [7:0]  REG_STATUS      = 8'h04;
  localparam bit [7:0]  REG_L2_BASE     = 8'h08;
  localparam bit [7:0]  REG_CLEAR_DEPTH = 8'h0C;
  localparam bit [7:0]  REG_CLEAR_ID    = 8'h10;
  localparam bit [7:0]  REG_CLEAR_RECT  = 8'h14;
  localparam bit [7:0]  REG_COMMAND     = 8'h18;
  localparam bit [7:0]  REG_END         = 8'h1C;

  localparam bit [31:0] COMMAND_CLEAR = 32'd1;
  localparam bit [31:0] COMMAND_FLUSH = 32'd2;

  localparam bit [1:0]  FORMAT_ONE = 2'd0;
  localparam bit [1:0]  FORMAT_TWO = 2'd1;
  localparam bit [1:0]  FORMAT_RAW = 2'd2;

  localparam int        SOURCE_O0  = 0;
  localparam int        SOURCE_O1  = 1;
  localparam int        SOURCE_RAW = 2;
  localparam int        SOURCE_NEW = 3;

  localparam bit [2:0]  FUNC_NEVER    = 3'd0;
  localparam bit [2:0]  FUNC_LESS     = 3'd1;
  localparam bit [2:0]  FUNC_EQUAL    = 3'd2;
  localparam bit [2:0]  FUNC_LEQUAL   = 3'd3;
  localparam bit [2:0]  FUNC_GREATER  = 3'd4;
  localparam bit [2:0]  FUNC_NOTEQUAL = 3'd5;
  localparam bit [2:0]  FUNC_GEQUAL   = 3'd6;
  localparam bit [2:0]  FUNC_ALWAYS   = 3'd7;

  // --------------------------------------------------------------------------
  // Depth arithmetic
  // --------------------------------------------------------------------------

  function automatic bit [23:0] plane_depth(bit [23:0] z0, bit [31:0] sx, bit [31:0] sy, int p);
    longint sum;
    longint depth;
    sum   = (longint'(z0) <<< 8) + longint'(p % 8) * longint'(signed'(sx))
          + longint'(p / 8) * longint'(signed'(sy));
    depth = sum >>> 8;
    if (depth < 0)
      return 24'd0;
    if (depth > longint'(DEPTH_MAX))
      return DEPTH_MAX;
    return depth[23:0];
  endfunction

  function automatic bit depth_test(bit [2:0] func, bit [23:0] depth_new, bit [23:0] depth_stored);
    case (func)
      FUNC_NEVER:    return 1'b0;
      FUNC_LESS:     return depth_new <  depth_stored;
      FUNC_EQUAL:    return depth_new == depth_stored;
      FUNC_LEQUAL:   return depth_new <= depth_stored;
      FUNC_GREATER:  return depth_new >  depth_stored;
      FUNC_NOTEQUAL: return depth_new != depth_stored;
      FUNC_GEQUAL:   return depth_new >= depth_stored;
      default:       return 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  // Slot key {L2_BASE[6:0], y, x}, the beat address without its beat bits
  function automatic int slot_key(bit [6:0] base, bit [7:0] x, bit [7:0] y);
    return int'({base, y, x});
  endfunction

  function automatic bit [7:0] key_x(int key);
    return key[7:0];
  endfunction

  function automatic bit [7:0] key_y(int key);
    return key[15:8];
  endfunction

  function automatic bit [6:0] key_base(int key);
    return key[22:16];
  endfunction

  function automatic int tile_slice(bit [7:0] x, bit [7:0] y);
    return int'({y[0], x[1:0]});
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that a seed gives the same sequence on every simulator
  class vbw_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Raster tile
  // --------------------------------------------------------------------------

  class vbw_tile;
    bit [63:0] mask;
    bit [23:0] z0;
    bit [31:0] sx;
    bit [31:0] sy;
    bit [31:0] id;
    bit [7:0]  x;
    bit [7:0]  y;
    bit [2:0]  func;
    bit [52:0] reserved;

    function bit [255:0] pack();
      bit [255:0] data;
      data          = '0;
      data[63:0]    = mask;
      data[87:64]   = z0;
      data[119:88]  = sx;
      data[151:120] = sy;
      data[183:152] = id;
      data[191:184] = x;
      data[199:192] = y;
      data[202:200] = func;
      data[255:203] = reserved;
      return data;
    endfunction

    function void unpack(bit [255:0] data);
      mask     = data[63:0];
      z0       = data[87:64];
      sx       = data[119:88];
      sy       = data[151:120];
      id       = data[183:152];
      x        = data[191:184];
      y        = data[199:192];
      func     = data[202:200];
      reserved = data[255:203];
    endfunction

    function bit [23:0] depth(int p);
      return plane_depth(z0, sx, sy, p);
    endfunction

    function string describe();
      return $sformatf("tile (%0d,%0d) mask %016h z0 %06h sx %08h sy %08h id %08h func %0d",
                       x, y, mask, z0, sx, sy, id, func);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Stored tile, as held in a cache line and in an L2 slot
  // --------------------------------------------------------------------------

  class vbw_slot;
    bit [1:0]  format;
    bit [23:0] z0 [2];
    bit [31:0] sx [2];
    bit [31:0] sy [2];
    bit [31:0] id [2];
    bit [63:0] select;
    bit [23:0] raw_depth [64];
    bit [31:0] raw_id [64];

    function new();
      format = FORMAT_ONE;
      for (int k = 0; k < 2; k++) begin
        z0[k] = '0;
        sx[k] = '0;
        sy[k] = '0;
        id[k] = '0;
      end
      select = '0;
      for (int p = 0; p < 64; p++) begin
        raw_depth[p] = '0;
        raw_id[p]    = '0;
      end
    endfunction

    function vbw_slot copy();
      vbw_slot other;
      other        = new();
      other.format = format;
      other.z0     = z0;
      other.sx     = sx;
      other.sy     = sy;
      other.id     = id;
      other.select = select;
      other.raw_depth = raw_depth;
      other.raw_id    = raw_id;
      return other;
    endfunction

    // Pixel view

    function int source(int p);
      if (format == FORMAT_RAW)
        return SOURCE_RAW;
      if (format == FORMAT_TWO && select[p])
        return SOURCE_O1;
      return SOURCE_O0;
    endfunction

    function bit [23:0] depth(int p);
      int s;
      s = source(p);
      if (s == SOURCE_RAW)
        return raw_depth[p];
      return plane_depth(z0[s], sx[s], sy[s], p);
    endfunction

    function bit [31:0] pixel_id(int p);
      int s;
      s = source(p);
      if (s == SOURCE_RAW)
        return raw_id[p];
      return id[s];
    endfunction

    // L2 slot layout

    function bit written(int beat);
      if (beat == 0)
        return 1'b1;
      if (beat == 1)
        return format == FORMAT_TWO;
      return format == FORMAT_RAW;
    endfunction

    function bit [3583:0] raw_bits();
      bit [3583:0] bits;
      for (int p = 0; p < 64; p++)
        bits[56*p +: 56] = {raw_id[p], raw_depth[p]};
      return bits;
    endfunction

    function bit [255:0] beat(int b);
      bit [255:0]  data;
      bit [3583:0] bits;
      data = '0;
      if (b == 0) begin
        if (format != FORMAT_RAW) begin
          data[23:0]   = z0[0];
          data[55:24]  = sx[0];
          data[87:56]  = sy[0];
          data[119:88] = id[0];
        end
        data[121:120] = format;
        if (format == FORMAT_TWO) begin
          data[151:128] = z0[1];
          data[183:152] = sx[1];
          data[215:184] = sy[1];
          data[247:216] = id[1];
        end
      end else if (b == 1) begin
        if (format == FORMAT_TWO)
          data[63:0] = select;
      end else if (format == FORMAT_RAW) begin
        bits = raw_bits();
        data = bits[256*(b-2) +: 256];
      end
      return data;
    endfunction

    // A fill reads beats 0 and 1, and beats 2 to 15 only for a raw record.
    // Format 3 reads as one plane; fields that the format leaves unused are
    // dropped, so that the model always holds the written form.
    function void decode(bit [255:0] beats [16]);
      bit [3583:0] bits;
      vbw_slot     blank;
      blank  = new();
      format = beats[0][121:120];
      if (format == 2'd3)
        format = FORMAT_ONE;
      z0     = blank.z0;
      sx     = blank.sx;
      sy     = blank.sy;
      id     = blank.id;
      select = '0;
      raw_depth = blank.raw_depth;
      raw_id    = blank.raw_id;
      if (format != FORMAT_RAW) begin
        z0[0] = beats[0][23:0];
        sx[0] = beats[0][55:24];
        sy[0] = beats[0][87:56];
        id[0] = beats[0][119:88];
      end
      if (format == FORMAT_TWO) begin
        z0[1]  = beats[0][151:128];
        sx[1]  = beats[0][183:152];
        sy[1]  = beats[0][215:184];
        id[1]  = beats[0][247:216];
        select = beats[1][63:0];
      end
      if (format == FORMAT_RAW) begin
        for (int b = 2; b < 16; b++)
          bits[256*(b-2) +: 256] = beats[b];
        for (int p = 0; p < 64; p++) begin
          raw_depth[p] = bits[56*p +: 24];
          raw_id[p]    = bits[56*p+24 +: 32];
        end
      end
    endfunction

    // Depth test and encoder

    // Returns 1 when any pixel passed, which makes the line dirty. With no
    // passing pixel the slot is left exactly as it was.
    function bit apply(vbw_tile tile);
      int        winner [64];
      bit [23:0] winner_depth [64];
      bit [31:0] winner_id [64];
      bit [3:0]  used;
      int        count;
      bit        passed;
      int        lower;

      used   = '0;
      passed = 1'b0;
      for (int p = 0; p < 64; p++) begin
        bit [23:0] stored;
        bit [23:0] incoming;
        stored   = depth(p);
        incoming = tile.depth(p);
        if (tile.mask[p] && depth_test(tile.func, incoming, stored)) begin
          winner[p]       = SOURCE_NEW;
          winner_depth[p] = incoming;
          winner_id[p]    = tile.id;
          passed          = 1'b1;
        end else begin
          winner[p]       = source(p);
          winner_depth[p] = stored;
          winner_id[p]    = pixel_id(p);
        end
        used[winner[p]] = 1'b1;
      end
      if (!passed)
        return 1'b0;

      count = 0;
      for (int s = 0; s < 4; s++)
        count += int'(used[s]);

      // One plane
      if (used == (4'b1 << SOURCE_NEW)) begin
        vbw_slot blank;
        blank  = new();
        format = FORMAT_ONE;
        z0[0]  = tile.z0;
        sx[0]  = tile.sx;
        sy[0]  = tile.sy;
        id[0]  = tile.id;
        z0[1]  = '0;
        sx[1]  = '0;
        sy[1]  = '0;
        id[1]  = '0;
        select = '0;
        raw_depth = blank.raw_depth;
        raw_id    = blank.raw_id;
        return 1'b1;
      end

      // Two planes: the new plane is always the higher source of the pair
      if (!used[SOURCE_RAW] && count == 2) begin
        lower  = used[SOURCE_O0] ? SOURCE_O0 : SOURCE_O1;
        z0[0]  = z0[lower];
        sx[0]  = sx[lower];
        sy[0]  = sy[lower];
        id[0]  = id[lower];
        z0[1]  = tile.z0;
        sx[1]  = tile.sx;
        sy[1]  = tile.sy;
        id[1]  = tile.id;
        format = FORMAT_TWO;
        for (int p = 0; p < 64; p++)
          select[p] = winner[p] == SOURCE_NEW;
        return 1'b1;
      end

      // Raw
      format = FORMAT_RAW;
      for (int k = 0; k < 2; k++) begin
        z0[k] = '0;
        sx[k] = '0;
        sy[k] = '0;
        id[k] = '0;
      end
      select = '0;
      for (int p = 0; p < 64; p++) begin
        raw_depth[p] = winner_depth[p];
        raw_id[p]    = winner_id[p];
      end
      return 1'b1;
    endfunction

    function string describe();
      case (format)
        FORMAT_ONE: return $sformatf("one plane z0 %06h sx %08h sy %08h id %08h", z0[0], sx[0], sy[0], id[0]);
        FORMAT_TWO: return $sformatf("two planes select %016h, z0 %06h sx %08h sy %08h id %08h / z0 %06h sx %08h sy %08h id %08h",
                                     select, z0[0], sx[0], sy[0], id[0], z0[1], sx[1], sy[1], id[1]);
        default:    return "raw";
      endcase
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Registers on the fabric side
  // --------------------------------------------------------------------------

  class vbw_registers;
    bit [31:0] l2_base;
    bit [31:0] clear_depth;
    bit [31:0] clear_id;
    bit [31:0] clear_rect;

    function new();
      reset();
    endfunction

    function void reset();
      l2_base     = '0;
      clear_depth = CLEAR_DEPTH_RESET;
      clear_id    = '0;
      clear_rect  = '0;
    endfunction

    // ERROR that follows from the transfer alone, whatever the core does
    function bit error_expected(bit write, bit [7:0] address, bit [2:0] size, bit [31:0] data);
      if (size != 3'b010)
        return 1'b1;
      if (address[1:0] != 2'b00)
        return 1'b1;
      if (address >= REG_END)
        return 1'b1;
      if (write && (address == REG_ID || address == REG_STATUS))
        return 1'b1;
      if (write && address == REG_COMMAND && data != COMMAND_CLEAR && data != COMMAND_FLUSH)
        return 1'b1;
      return 1'b0;
    endfunction

    // Read value of every register except STATUS
    function bit [31:0] read(bit [7:0] address);
      case (address)
        REG_ID:          return ID_VALUE;
        REG_L2_BASE:     return l2_base;
        REG_CLEAR_DEPTH: return clear_depth;
        REG_CLEAR_ID:    return clear_id;
        REG_CLEAR_RECT:  return clear_rect;
        default:         return '0;
      endcase
    endfunction

    function void write(bit [7:0] address, bit [31:0] data);
      case (address)
        REG_L2_BASE:     l2_base     = data & 32'h0000_007F;
        REG_CLEAR_DEPTH: clear_depth = data & 32'h00FF_FFFF;
        REG_CLEAR_ID:    clear_id    = data;
        REG_CLEAR_RECT:  clear_rect  = data;
        default:         ;
      endcase
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Block state as seen in L2
  // --------------------------------------------------------------------------

  class vbw_model;
    vbw_slot   slots [int];
    vbw_slot   flushed [int];
    bit        modified [int];
    vbw_slot   flushing [int];

    // configuration copy of the core side
    bit [6:0]  base;
    bit [23:0] clear_depth;
    bit [31:0] clear_id;
    bit [31:0] clear_rect;

    // statistics
    longint    tiles;
    longint    tiles_passed;
    longint    clear_tiles;
    longint    results [3];

    function new();
      base        = '0;
      clear_depth = DEPTH_MAX;
      clear_id    = '0;
      clear_rect  = '0;
      tiles        = 0;
      tiles_passed = 0;
      clear_tiles  = 0;
      foreach (results[k])
        results[k] = 0;
    endfunction

    function void load_copy(vbw_registers registers);
      base        = registers.l2_base[6:0];
      clear_depth = registers.clear_depth[23:0];
      clear_id    = registers.clear_id;
      clear_rect  = registers.clear_rect;
    endfunction

    // A slot never written reads as zero, a one-plane tile of depth 0 and ID 0
    function vbw_slot slot(int key);
      if (!slots.exists(key)) begin
        slots[key]   = new();
        flushed[key] = new();
      end
      return slots[key];
    endfunction

    function vbw_slot peek(bit [7:0] x, bit [7:0] y);
      int key;
      vbw_slot blank;
      key = slot_key(base, x, y);
      if (slots.exists(key))
        return slots[key];
      blank = new();
      return blank;
    endfunction

    function bit apply_tile(vbw_tile tile);
      int      key;
      vbw_slot target;
      bit      passed;
      key    = slot_key(base, tile.x, tile.y);
      target = slot(key);
      passed = target.apply(tile);
      tiles++;
      if (passed) begin
        tiles_passed++;
        modified[key] = 1'b1;
      end
      results[target.format]++;
      return passed;
    endfunction

    function vbw_tile clear_tile(bit [7:0] x, bit [7:0] y);
      vbw_tile tile;
      tile          = new();
      tile.mask     = '1;
      tile.z0       = clear_depth;
      tile.sx       = '0;
      tile.sy       = '0;
      tile.id       = clear_id;
      tile.x        = x;
      tile.y        = y;
      tile.func     = FUNC_ALWAYS;
      tile.reserved = '0;
      return tile;
    endfunction

    // Keys that a clear with the current copy writes
    function void clear_keys(ref int keys [$]);
      keys.delete();
      for (int y = int'(clear_rect[15:8]); y <= int'(clear_rect[31:24]); y++)
        for (int x = int'(clear_rect[7:0]); x <= int'(clear_rect[23:16]); x++)
          keys.push_back(slot_key(base, 8'(x), 8'(y)));
    endfunction

    function void apply_clear();
      for (int y = int'(clear_rect[15:8]); y <= int'(clear_rect[31:24]); y++)
        for (int x = int'(clear_rect[7:0]); x <= int'(clear_rect[23:16]); x++) begin
          void'(apply_tile(clear_tile(8'(x), 8'(y))));
          clear_tiles++;
        end
    endfunction

    // L2 contents taken as the state of a slot, as a fill would read it
    function void load_slot(int key, bit [255:0] beats [16]);
      vbw_slot target;
      target = slot(key);
      target.decode(beats);
      flushed[key] = target.copy();
      modified.delete(key);
    endfunction

    // After a flush every slot in L2 holds the model's state
    function void mark_flushed();
      foreach (modified[key])
        flushed[key] = slot(key).copy();
      modified.delete();
    endfunction

    // Tiles may be accepted once a flush has ended, so the flush is checked
    // against the state at its acceptance
    function void begin_flush();
      flushing.delete();
      foreach (modified[key])
        flushing[key] = slot(key).copy();
      modified.delete();
    endfunction

    function void end_flush();
      foreach (flushing[key])
        flushed[key] = flushing[key];
      flushing.delete();
    endfunction

    // A core reset drops every cache line without write-back
    function void revert(int key);
      slots[key] = flushed[key].copy();
      modified.delete(key);
    endfunction

    // A command that applies a new L2_BASE sends every dirty line still
    // cached to the new region, and the old slot keeps what L2 holds. Slots
    // in keep are being written back already and stay where they are.
    function void relocate(bit [6:0] to_base, bit keep [int]);
      int keys [$];
      foreach (modified[key])
        if (key_base(key) != to_base && !keep.exists(key))
          keys.push_back(key);
      foreach (keys[k]) begin
        int target;
        target = slot_key(to_base, key_x(keys[k]), key_y(keys[k]));
        slots[target] = slots[keys[k]].copy();
        if (!flushed.exists(target))
          flushed[target] = new();
        modified[target] = 1'b1;
        revert(keys[k]);
      end
    endfunction
  endclass

endpackage

// ----------------------------------------------------------------------------
// vbw_bench_pkg.sv : testbench log, tile generator and L2 memory
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package vbw_bench_pkg;

  import vbw_model_pkg::*;

  // --------------------------------------------------------------------------
  // Log
  // --------------------------------------------------------------------------

  class vbw_log;
    int    error_count;
    string first_error;

    function new();
      error_count = 0;
      first_error = "";
    endfunction

    function void fail(string reason);
      error_count++;
      if (error_count == 1)
        first_error = reason;
      if (error_count <= 20)
        $display("[%0t] BENCH FAIL %s", $realtime, reason);
    endfunction

    function void note(string text);
      $display("[%0t] %s", $realtime, text);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Tile generator
  // --------------------------------------------------------------------------

  localparam int KIND_FULL    = 0;
  localparam int KIND_PARTIAL = 1;
  localparam int KIND_RANDOM  = 2;
  localparam int KIND_NEVER   = 3;
  localparam int KIND_RAW     = 4;
  localparam int KIND_TEST    = 5;
  localparam int KIND_WRITE   = 6;
  localparam int KIND_MASK    = 7;

  class vbw_generator;
    vbw_random random;
    vbw_model  model;

    function new(vbw_random random, vbw_model model);
      this.random = random;
      this.model  = model;
    endfunction

    static function int bound(int value);
      return value;
    endfunction

    function bit [63:0] mask(int style);
      bit [63:0] bits;
      int        a;
      int        b;
      int        c;
      int        x0;
      int        x1;
      int        y0;
      int        y1;
      bits = '0;
      case (style)
        0: bits = {random.word(), random.word()};
        1: begin
          a = random.range(-4, 4);
          b = random.range(-4, 4);
          c = random.range(-20, 20);
          for (int p = 0; p < 64; p++)
            bits[p] = a * (p % 8) + b * (p / 8) > c;
        end
        2: begin
          x0 = random.range(0, 7);
          x1 = random.range(x0, 7);
          y0 = random.range(0, 7);
          y1 = random.range(y0, 7);
          for (int p = 0; p < 64; p++)
            bits[p] = (p % 8) >= x0 && (p % 8) <= x1 && (p / 8) >= y0 && (p / 8) <= y1;
        end
        3: bits = '1;
        4: bits[random.range(0, 63)] = 1'b1;
        5: bits = '0;
        default: begin
          y0 = random.range(0, 7);
          for (int p = 0; p < 64; p++)
            bits[p] = (p / 8) == y0 || (p % 8) == y0;
        end
      endcase
      return bits;
    endfunction

    function bit [31:0] slope();
      int        choice;
      bit [31:0] magnitude;
      choice = random.range(0, 99);
      magnitude = '0;
      if (choice >= 15 && choice < 75)
        magnitude = random.word() & 32'h0000_0FFF;
      if (choice >= 75 && choice < 92)
        magnitude = random.word() & 32'h000F_FFFF;
      if (choice >= 92)
        magnitude = random.word() & 32'h7FFF_FFFF;
      if (random.chance(50))
        magnitude = -magnitude;
      return magnitude;
    endfunction

    // Plane that crosses the stored depth near one pixel, so that a depth
    // test passes on some pixels and fails on others
    function void near_plane(vbw_tile tile, vbw_slot stored);
      int        pixel;
      longint    target;
      longint    base;
      int        choice;
      bit [31:0] word;
      tile.sx = slope();
      tile.sy = slope();
      choice  = random.range(0, 99);
      if (choice < 8) begin
        word    = random.word();
        tile.z0 = word[23:0];
        return;
      end
      if (choice < 12) begin
        tile.z0 = random.chance(50) ? 24'd0 : DEPTH_MAX;
        tile.sx = random.word();
        tile.sy = random.word();
        return;
      end
      if (choice < 20 && stored.format != FORMAT_RAW) begin
        int s;
        s = 0;
        if (stored.format == FORMAT_TWO && random.chance(50))
          s = 1;
        tile.z0 = stored.z0[s];
        tile.sx = stored.sx[s];
        tile.sy = stored.sy[s];
        return;
      end
      pixel  = random.range(0, 63);
      target = longint'(stored.depth(pixel));
      base   = target - ((longint'(pixel % 8) * longint'(signed'(tile.sx))
                        + longint'(pixel / 8) * longint'(signed'(tile.sy))) >>> 8)
             + longint'(random.range(-24, 24));
      if (base < 0)
        base = 0;
      if (base > longint'(DEPTH_MAX))
        base = longint'(DEPTH_MAX);
      tile.z0 = base[23:0];
    endfunction

    function bit [2:0] func();
      int choice;
      choice = random.range(0, 99);
      if (choice < 25) return FUNC_ALWAYS;
      if (choice < 45) return FUNC_LESS;
      if (choice < 55) return FUNC_LEQUAL;
      if (choice < 67) return FUNC_GREATER;
      if (choice < 75) return FUNC_GEQUAL;
      if (choice < 83) return FUNC_EQUAL;
      if (choice < 93) return FUNC_NOTEQUAL;
      return FUNC_NEVER;
    endfunction

    // Mask that leaves pixels of both stored planes and covers some of
    // them, so that a two-plane line turns raw
    function bit [63:0] raw_mask(vbw_slot stored);
      bit [63:0] bits;
      for (int attempt = 0; attempt < 16; attempt++) begin
        bits = mask(random.range(0, 2));
        if (bits != 0 && (~stored.select & ~bits) != 0 && (stored.select & ~bits) != 0)
          return bits;
      end
      bits = stored.select & {random.word(), random.word()};
      if ((stored.select & ~bits) == 0)
        bits = bits & (bits - 64'd1);
      return bits | (~stored.select & (~stored.select - 64'd1));
    endfunction

    function vbw_tile make(bit [7:0] x, bit [7:0] y, int kind, bit [63:0] given_mask = '0);
      vbw_tile   tile;
      vbw_slot   stored;
      bit [63:0] junk;
      tile          = new();
      stored        = model.peek(x, y);
      tile.x        = x;
      tile.y        = y;
      tile.id       = random.word();
      junk          = random.next();
      tile.reserved = {junk[20:0], random.word()};
      near_plane(tile, stored);
      tile.mask     = mask(random.range(0, 6));
      tile.func     = func();
      case (kind)
        KIND_FULL: begin
          tile.mask = '1;
          tile.func = FUNC_ALWAYS;
        end
        KIND_NEVER: begin
          tile.func = FUNC_NEVER;
          if (random.chance(30)) begin
            tile.mask = '0;
            tile.func = FUNC_ALWAYS;
          end
        end
        KIND_RAW: begin
          if (stored.format == FORMAT_ONE) begin
            tile.func = FUNC_ALWAYS;
            tile.mask = mask(random.range(0, 2)) & ~64'h1 | 64'h8000_0000_0000_0000;
          end
          if (stored.format == FORMAT_TWO) begin
            tile.func = FUNC_ALWAYS;
            tile.mask = raw_mask(stored);
          end
        end
        KIND_TEST:
          tile.mask = '1;
        KIND_WRITE: begin
          tile.func = FUNC_ALWAYS;
          tile.mask = tile.mask | 64'h0000_0010_0000_0000;
          if (tile.mask == '1)
            tile.mask = 64'h0000_0010_0000_0000;
        end
        KIND_MASK: begin
          tile.func = FUNC_ALWAYS;
          tile.mask = given_mask;
        end
        default: ;
      endcase
      return tile;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // L2 memory behind the write and read ports
  // --------------------------------------------------------------------------

  typedef struct {
    longint     due;
    bit [6:0]   tag;
    bit [26:0]  address;
    bit [255:0] data;
  } response_t;

  class vbw_l2;
    vbw_log       log;
    vbw_model     model;
    vbw_random    random;

    bit [255:0]   memory [int];
    response_t    responses [$];
    int           reads_pending [int];
    int           evict_next [int];
    bit [1:0]     read_format [int];
    longint       last_due;
    int           latency_min;
    int           latency_max;

    // slot of the fill and of the eviction that each slice has open
    int           fill_job [int];
    int           evict_job [int];
    bit           fill_split [int];
    bit           evict_split [int];

    // A job may start under either value while a command that changes
    // L2_BASE is on its way, because the model takes the copy at the OKAY
    bit           base_change;
    bit [6:0]     base_next;

    longint       writes;
    longint       reads;
    longint       fills;
    longint       first_write_cycle;
    longint       last_write_cycle;

    function new(vbw_log log, vbw_model model, vbw_random random);
      this.log    = log;
      this.model  = model;
      this.random = random;
      last_due          = 0;
      base_change       = 1'b0;
      base_next         = '0;
      latency_min       = 4;
      latency_max       = 20;
      writes            = 0;
      reads             = 0;
      fills             = 0;
      first_write_cycle = -1;
      last_write_cycle  = 0;
    endfunction

    function bit [255:0] read(int address);
      if (memory.exists(address))
        return memory[address];
      return '0;
    endfunction

    function void slot(int key, output bit [255:0] beats [16]);
      for (int b = 0; b < 16; b++)
        beats[b] = read(key * 16 + b);
    endfunction

    static function string tile_name(int key);
      return $sformatf("tile (%0d,%0d) base %02h slice %0d", key_x(key), key_y(key), key_base(key),
                       tile_slice(key_x(key), key_y(key)));
    endfunction

    // The crossbar port is reset with the core, so nothing crosses a core reset
    function void reset();
      responses.delete();
      reads_pending.delete();
      evict_next.delete();
      read_format.delete();
      fill_job.delete();
      evict_job.delete();
      last_due = 0;
    endfunction

    function bit base_allowed(bit [6:0] base);
      return base == model.base || (base_change && base == base_next);
    endfunction

    static function bit same_tile(int key, int other);
      return key_x(key) == key_x(other) && key_y(key) == key_y(other);
    endfunction

    function void write(bit [26:0] address, bit [255:0] data, longint cycle);
      int key;
      int beat;
      int expected;
      int slice;
      key   = int'(address[26:4]);
      beat  = int'(address[3:0]);
      slice = tile_slice(key_x(key), key_y(key));
      writes++;
      if (first_write_cycle < 0)
        first_write_cycle = cycle;
      last_write_cycle = cycle;

      // every beat of one eviction goes to the region of its beat 0
      if (beat == 0) begin
        evict_job[slice]   = key;
        evict_split[slice] = 1'b0;
      end
      if (beat != 0 && evict_job.exists(slice) && same_tile(evict_job[slice], key)) begin
        if (key_base(evict_job[slice]) != key_base(key)) begin
          if (!evict_split[slice])
            log.fail($sformatf("eviction of tile (%0d,%0d) in slice %0d: beat %0d written at L2_BASE %02h, its beat 0 at %02h",
                               key_x(key), key_y(key), slice, beat, key_base(key), key_base(evict_job[slice])));
          evict_split[slice] = 1'b1;
          memory[int'(address)] = data;
          return;
        end
      end else if (!base_allowed(key_base(key)))
        log.fail($sformatf("L2 write to %07h (%s) outside L2_BASE %02h", address, tile_name(key), model.base));
      if (!model.modified.exists(key) && !model.flushing.exists(key))
        log.fail($sformatf("L2 write of beat %0d of %s, which no tile has changed since it was last written back",
                           beat, tile_name(key)));
      if (reads_pending.exists(int'(address)))
        log.fail($sformatf("L2 write to %07h (%s beat %0d) while a read of it is outstanding",
                           address, tile_name(key), beat));

      // beats of one eviction in ascending order, as the record's format uses them
      expected = 0;
      if (evict_next.exists(key))
        expected = evict_next[key];
      if (beat != expected)
        log.fail($sformatf("L2 write of beat %0d of %s where beat %0d was due", beat, tile_name(key), expected));
      if (beat == 0) begin
        if (data[121:120] == 2'd3)
          log.fail($sformatf("record of %s written with format 3", tile_name(key)));
        if (data[127:122] != 0 || data[255:248] != 0)
          log.fail($sformatf("record of %s has non-zero spare bits: %064h", tile_name(key), data));
        if (data[121:120] == FORMAT_ONE && data[255:128] != 0)
          log.fail($sformatf("one-plane record of %s has non-zero plane 1 or ID 1: %064h", tile_name(key), data));
        if (data[121:120] == FORMAT_RAW && (data[255:128] != 0 || data[119:0] != 0))
          log.fail($sformatf("raw record of %s has non-zero planes or IDs: %064h", tile_name(key), data));
        evict_next.delete(key);
        if (data[121:120] == FORMAT_TWO)
          evict_next[key] = 1;
        if (data[121:120] == FORMAT_RAW)
          evict_next[key] = 2;
      end else if (beat == 1) begin
        if (data[255:64] != 0)
          log.fail($sformatf("select mask beat of %s has non-zero bits above 63: %064h", tile_name(key), data));
        evict_next.delete(key);
      end else if (beat == 15)
        evict_next.delete(key);
      else
        evict_next[key] = beat + 1;

      memory[int'(address)] = data;
    endfunction

    function void read_request(bit [26:0] address, bit [6:0] tag, bit write_same_cycle, longint cycle);
      int         key;
      int         beat;
      int         slice;
      bit         split;
      response_t  response;
      bit [255:0] record;
      key   = int'(address[26:4]);
      beat  = int'(address[3:0]);
      slice = tile_slice(key_x(key), key_y(key));
      split = 1'b0;
      reads++;
      if (beat == 0)
        fills++;

      // every beat of one fill comes from the region of its beat 0
      if (beat == 0) begin
        fill_job[slice]   = key;
        fill_split[slice] = 1'b0;
      end
      if (beat != 0 && fill_job.exists(slice) && same_tile(fill_job[slice], key)) begin
        if (key_base(fill_job[slice]) != key_base(key)) begin
          if (!fill_split[slice])
            log.fail($sformatf("fill of tile (%0d,%0d) in slice %0d: beat %0d requested at L2_BASE %02h, its beat 0 at %02h",
                               key_x(key), key_y(key), slice, beat, key_base(key), key_base(fill_job[slice])));
          fill_split[slice] = 1'b1;
          split = 1'b1;
        end
      end else if (!base_allowed(key_base(key)))
        log.fail($sformatf("L2 read of %07h (%s) outside L2_BASE %02h", address, tile_name(key), model.base));
      if (tag != {3'(tile_slice(key_x(key), key_y(key))), 4'(beat)})
        log.fail($sformatf("L2 read of %07h (%s) with tag %02h", address, tile_name(key), tag));
      if (write_same_cycle)
        log.fail($sformatf("L2 read of %07h accepted in the cycle that a write to it was accepted", address));
      if (!split && beat >= 2 && !(read_format.exists(key) && read_format[key] == FORMAT_RAW))
        log.fail($sformatf("L2 read of raw beat %0d of %s, whose record is not raw", beat, tile_name(key)));
      if (beat == 0) begin
        record = read(int'(address));
        read_format[key] = record[121:120] == 2'd3 ? FORMAT_ONE : record[121:120];
      end

      response.tag     = tag;
      response.address = address;
      response.data    = read(int'(address));
      response.due     = cycle + longint'(random.range(latency_min, latency_max));
      if (response.due < last_due)
        response.due = last_due;
      last_due = response.due;
      responses.push_back(response);
      if (reads_pending.exists(int'(address)))
        reads_pending[int'(address)] = reads_pending[int'(address)] + 1;
      else
        reads_pending[int'(address)] = 1;
    endfunction

    function void response_taken();
      response_t done;
      int        address;
      done    = responses.pop_front();
      address = int'(done.address);
      if (reads_pending.exists(address)) begin
        reads_pending[address] = reads_pending[address] - 1;
        if (reads_pending[address] == 0)
          reads_pending.delete(address);
      end
    endfunction

    function bit response_due(longint cycle);
      if (responses.size() == 0)
        return 1'b0;
      return responses[0].due <= cycle;
    endfunction

    function void preload(int key, bit [255:0] beats [16]);
      for (int b = 0; b < 16; b++)
        memory[key * 16 + b] = beats[b];
      model.load_slot(key, beats);
    endfunction

    // Record of any format, unused beats and spare bits filled with noise
    // that a fill must ignore
    function void preload_random(bit [7:0] x, bit [7:0] y, vbw_random source);
      bit [255:0] beats [16];
      int         format;
      bit [31:0]  slope;
      for (int b = 0; b < 16; b++)
        beats[b] = {8{source.word()}};
      format = source.range(0, 3);
      beats[0][121:120] = 2'(format);
      beats[0][255:248] = '0;
      if (format == FORMAT_RAW)
        beats[0][119:0] = '0;
      for (int s = 0; s < 2; s++) begin
        slope = beats[0][24 + 128*s +: 32];
        beats[0][24 + 128*s +: 32] = {{12{slope[19]}}, slope[19:0]};
        slope = beats[0][56 + 128*s +: 32];
        beats[0][56 + 128*s +: 32] = {{12{slope[19]}}, slope[19:0]};
      end
      preload(slot_key(model.base, x, y), beats);
    endfunction

    // Every slot changed since its last write-back, beat by beat for the
    // beats that its format writes
    function void check(string label);
      vbw_slot expected [int];
      foreach (evict_next[key])
        log.fail($sformatf("%s: eviction of %s stopped before beat %0d", label, tile_name(key), evict_next[key]));
      foreach (model.modified[key])
        expected[key] = model.slot(key);
      compare(label, expected);
    endfunction

    function void compare(string label, vbw_slot slots [int]);
      int         bad;
      int         checked;
      vbw_slot    expected;
      vbw_slot    seen;
      bit [255:0] beats [16];
      string      text;
      int         shown;
      bit         differs;
      bad     = 0;
      checked = 0;
      foreach (slots[key]) begin
        expected = slots[key];
        slot(key, beats);
        differs = 1'b0;
        text    = "";
        for (int b = 0; b < 16; b++)
          if (expected.written(b) && beats[b] != expected.beat(b)) begin
            if (!differs)
              text = $sformatf("beat %0d expected %064h seen %064h", b, expected.beat(b), beats[b]);
            differs = 1'b1;
          end
        checked++;
        if (differs) begin
          bad++;
          if (bad <= 4) begin
            seen = new();
            seen.decode(beats);
            log.note($sformatf("%s: %s differs in L2, %s", label, tile_name(key), text));
            log.note($sformatf("  expected %s", expected.describe()));
            log.note($sformatf("  L2 holds %s", seen.describe()));
            shown = 0;
            for (int p = 0; p < 64 && shown < 4; p++)
              if (seen.depth(p) != expected.depth(p) || seen.pixel_id(p) != expected.pixel_id(p)) begin
                log.note($sformatf("  pixel %0d: expected depth %06h ID %08h, L2 gives depth %06h ID %08h", p,
                                   expected.depth(p), expected.pixel_id(p), seen.depth(p), seen.pixel_id(p)));
                shown++;
              end
          end
        end
      end
      if (bad != 0)
        log.fail($sformatf("%s: %0d of %0d changed tiles differ in L2", label, bad, checked));
      else
        log.note($sformatf("%s: %0d changed tiles match in L2", label, checked));
    endfunction
  endclass

endpackage

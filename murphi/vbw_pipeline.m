-- ----------------------------------------------------------------------------
-- vbw_pipeline.m : slice tile pipeline, hazards and forwarding
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- One set of two ways holds three tile addresses, so a lookup can miss with
-- both ways valid. Data is a version number per tile address. Each start
-- state sets the raw reserve to RAW_RESERVE or to RAW_SLOTS - 1. With two
-- raw lines the first leaves the reserve intact, so two raw lines can be in
-- the raw path at once, and the second drains a raw line. The reserve is
-- never above RAW_SLOTS - 1. Four tiles a run took longer than five minutes,
-- so a run has three.
const
  ADDRS        : 3;
  WAYS         : 2;
  TILES        : 3;
  BATCHES      : 4;
  RAW_SLOTS    : 4;
  RAW_RESERVE  : 2;
  READ_STAGE   : 6;
  WRITE_STAGE  : 15;
  LAST_STAGE   : 21;
  ROW_CYCLES   : 16;

-- Mutants for make model-mutants: 1 no cancel on a miss, 2 no record write
-- taken into the read registers, 3 no forwarding from the winner banks, 4 no
-- slot grid, 5 no winner bank gate on a raw cancel, 6 replay after a fill
-- not exempt from the reserve, 7 no same-address rule at cycle 7, 8 no issue
-- throttle, 9 no take-out of a tile on the line of a one-plane tail.
const
  MUTANT       : 0;

type
  addr_t    : 0..ADDRS-1;
  way_t     : 0..WAYS-1;
  ver_t     : 0..TILES+1;
  index_t   : 0..TILES-1;
  count_t   : 0..TILES;
  stage_t   : 0..LAST_STAGE;
  batch_t   : 0..BATCHES-1;
  slot_t    : 0..RAW_SLOTS-1;
  grid_t    : 0..3;
  slots_t   : 0..RAW_SLOTS;
  count_row : 0..ROW_CYCLES-1;
  effect_t  : enum { NO_PASS, PLANE, RAW };
  phase_t   : enum { QUEUED, PIPE, MISS, PARK, ROWS, TAIL, DONE };

  data_t : record
    addr : addr_t;
    ver  : ver_t;
  end;

  tile_t : record
    addr    : addr_t;
    effect  : effect_t;
    phase   : phase_t;
    stage   : stage_t;
    way     : way_t;
    forward : boolean;
    bypass  : boolean;
    input   : data_t;
    old_raw : boolean;
    to_raw  : boolean;
    slot    : slot_t;
    rows_ok : boolean;
    match   : boolean;
    hold    : boolean;
    run     : count_row;
    refill  : boolean;
  end;

  line_t : record
    valid : boolean;
    addr  : addr_t;
    dirty : boolean;
    raw   : boolean;
    slot  : slot_t;
    data  : data_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  fifo        : array [index_t] of tile_t;
  queued      : count_t;
  offered     : count_t;
  grid        : grid_t;
  lines       : array [way_t] of line_t;
  lru         : way_t;
  raw_free    : array [slot_t] of boolean;
  raw_rows    : array [slot_t] of data_t;
  raw_next    : slot_t;
  reserve     : 0..RAW_SLOTS + RAW_RESERVE;
  bank        : array [batch_t] of data_t;
  write_reg   : data_t;
  l2_data     : array [addr_t] of data_t;
  l2_raw      : array [addr_t] of boolean;
  latest      : array [addr_t] of ver_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function bad(): ver_t;
begin
  return TILES + 1;
end;

function result(t: tile_t; v: data_t): data_t;
var r: data_t;
begin
  r := v;
  if v.ver = bad() | v.addr != t.addr then
    r.ver := bad();
  elsif t.effect != NO_PASS then
    r.ver := v.ver + 1;
  end;
  return r;
end;

function in_pipe(i: index_t): boolean;
begin
  return i < queued & fifo[i].phase = PIPE;
end;

function in_phase(i: index_t; p: phase_t): boolean;
begin
  return i < queued & fifo[i].phase = p;
end;

function raw_path(i: index_t): boolean;
begin
  return in_phase(i, PARK) | in_phase(i, ROWS) | in_phase(i, TAIL);
end;

function pipe_busy(): boolean;
begin
  return exists i: index_t do in_pipe(i) end;
end;

function busy(): boolean;
begin
  return exists i: index_t do in_pipe(i) | in_phase(i, MISS) | raw_path(i) end;
end;

function owns_srams(): boolean;
begin
  return exists i: index_t do
    in_phase(i, MISS) | (in_pipe(i) & fifo[i].to_raw)
  end;
end;

function older_done(i: index_t): boolean;
begin
  return forall j: index_t do j >= i | j >= queued | fifo[j].phase = DONE end;
end;

function free_slots(): slots_t;
var n: slots_t;
begin
  n := 0;
  for s: slot_t do
    if raw_free[s] then n := n + 1; end;
  end;
  return n;
end;

procedure take_slot(var taken: slot_t);
var found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & raw_free[s] then
      raw_free[s] := false;
      taken := s;
      found := true;
    end;
  end;
  assert found "no free raw slot";
end;

procedure clear_tile(var t: tile_t);
begin
  undefine t.stage;
  undefine t.way;
  undefine t.forward;
  undefine t.bypass;
  undefine t.input;
  undefine t.old_raw;
  undefine t.to_raw;
  undefine t.slot;
  undefine t.rows_ok;
  undefine t.match;
  undefine t.hold;
  undefine t.run;
end;

-- Cancel every younger tile in the pipeline or the park; it replays from
-- the FIFO.
procedure cancel_younger(i: index_t);
begin
  for j: index_t do
    if j > i & j < queued then
      assert !in_phase(j, ROWS) & !in_phase(j, TAIL) "cancel reached the raw rows of a younger tile";
      if fifo[j].phase = PIPE | fifo[j].phase = PARK then
        if fifo[j].phase = PARK then
          cover "tile turning raw drops the parked tile" true;
        end;
        fifo[j].phase := QUEUED;
        clear_tile(fifo[j]);
      end;
    end;
  end;
end;

procedure evict(w: way_t);
begin
  if lines[w].valid then
    if lines[w].dirty then
      if lines[w].raw then
        l2_data[lines[w].addr] := raw_rows[lines[w].slot];
      else
        l2_data[lines[w].addr] := lines[w].data;
      end;
      l2_raw[lines[w].addr] := lines[w].raw;
    end;
    if lines[w].raw then
      raw_free[lines[w].slot] := true;
      undefine raw_rows[lines[w].slot];
    end;
  end;
  undefine lines[w];
  lines[w].valid := false;
end;

procedure check_data(t: tile_t);
begin
  assert t.input.addr = t.addr "tile read another tile's data";
  assert t.input.ver != bad() "tile read mixed data";
  assert t.input.ver = latest[t.addr] "tile read stale data";
end;

-- Retire bookkeeping shared by every path that ends a tile.
procedure finish(i: index_t);
begin
  check_data(fifo[i]);
  if fifo[i].effect != NO_PASS then
    latest[fifo[i].addr] := latest[fifo[i].addr] + 1;
  end;
  lru := (fifo[i].way + 1) % WAYS;
  fifo[i].phase := DONE;
  clear_tile(fifo[i]);
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(arrive: boolean; a: addr_t; e: effect_t);
var
  record_reads  : 0..TILES;
  record_writes : 0..TILES;
  tag_reads     : 0..TILES;
  tag_writes    : 0..TILES;
  raw_users     : 0..TILES;
  issued        : boolean;
  next          : count_t;
  youngest      : count_t;
  same          : count_t;
  stall         : boolean;
  hit           : boolean;
  w             : way_t;
  k             : batch_t;
  v             : data_t;
  s             : slot_t;
  found         : boolean;
  settled       : array [index_t] of boolean;
  matched       : array [index_t] of boolean;
  held          : array [index_t] of boolean;
  take_out      : boolean;
  parked        : boolean;
  engine_on     : boolean;
  engine_end    : boolean;
  engine_late   : boolean;
  early_tile    : boolean;
  late_tile     : boolean;
  read_pending  : boolean;
begin
  record_reads := 0;
  record_writes := 0;
  tag_reads := 0;
  tag_writes := 0;
  raw_users := 0;
  issued := false;

  -- older tiles retired before this cycle
  for i: index_t do
    settled[i] := older_done(i);
  end;

  -- raw path registers at the start of the cycle
  parked := exists i: index_t do in_phase(i, PARK) end;
  engine_on := exists i: index_t do in_phase(i, ROWS) end;
  engine_end := exists i: index_t do in_phase(i, ROWS) & fifo[i].run = ROW_CYCLES - 1 end;
  engine_late := exists i: index_t do in_phase(i, ROWS) & fifo[i].run + 6 >= ROW_CYCLES - 1 end;
  early_tile := exists i: index_t do in_pipe(i) & fifo[i].stage <= 6 end;
  late_tile := exists i: index_t do in_pipe(i) & fifo[i].stage >= 8 end;
  read_pending := exists i: index_t do in_pipe(i) & fifo[i].stage = READ_STAGE end;
  for i: index_t do
    matched[i] := exists j: index_t do
      j != i & i < queued & raw_path(j) & fifo[j].addr = fifo[i].addr
    end;
    held[i] := exists j: index_t do
      j != i & i < queued & (in_phase(j, TAIL) | (in_phase(j, ROWS) & fifo[j].run = ROW_CYCLES - 1)) &
      fifo[j].addr = fifo[i].addr & fifo[j].effect = PLANE
    end;
  end;

  -- a one-plane tail in its assembly cycle with a tile of its line behind it
  take_out := exists i: index_t do
    in_phase(i, TAIL) & fifo[i].run = 0 & fifo[i].effect = PLANE &
    (exists j: index_t do
      j > i & (in_phase(j, ROWS) | in_phase(j, PARK)) & fifo[j].addr = fifo[i].addr
    end)
  end & MUTANT != 9;

  -- issue decision on the state at the start of the cycle
  next := queued;
  for i: index_t do
    if i < queued & next = queued & fifo[i].phase = QUEUED then
      next := i;
    end;
  end;

  if next < queued & !owns_srams() then
    stall := false;
    if pipe_busy() & grid != 0 & MUTANT != 4 then
      stall := true;
    end;

    -- While the rows run, one tile at a time goes down to cycle 7. With a
    -- tile parked, the next one reaches cycle 7 no earlier than the engine's
    -- last count, when the park has moved on.
    if ((engine_on & early_tile) | (parked & !engine_late)) & MUTANT != 8 then
      stall := true;
    end;

    -- no issue with the take-out of a one-plane tail
    if take_out then
      stall := true;
    end;

    youngest := queued;
    same := queued;
    for i: index_t do
      if in_pipe(i) then
        youngest := i;
        if fifo[i].addr = fifo[next].addr then
          same := i;
        end;
      end;
    end;

    -- On the slot grid the tiles in flight are one, two and three slots
    -- ahead. The youngest tile of the same address decides: one slot ahead
    -- the new tile forwards from the winner banks and the write register,
    -- two slots ahead its read registers take that tile's record write, and
    -- three slots ahead the record is written before the read.
    fifo[next].forward := false;
    fifo[next].bypass := false;
    if same < queued then
      if fifo[same].stage = 5 & MUTANT != 3 then
        fifo[next].forward := true;
      elsif fifo[same].stage = 9 then
        fifo[next].bypass := true;
      end;
    end;

    -- A tile replayed after its own fill is exempt: its line either holds
    -- the slot that the fill took or the fill left the reserve untouched.
    if free_slots() < reserve & (!fifo[next].refill | MUTANT = 6) then
      stall := true;
      -- Drain first, then free a slot in round-robin order.
      if !busy() then
        found := false;
        s := raw_next;
        for n: slot_t do
          if !found & !raw_free[s] then
            found := true;
            for x: way_t do
              if lines[x].valid & lines[x].raw & lines[x].slot = s then
                evict(x);
              end;
            end;
            raw_next := (s + 1) % RAW_SLOTS;
          end;
          s := (s + 1) % RAW_SLOTS;
        end;
        assert found "raw reserve short with no raw line";
        cover "raw line drained for the reserve" true;
      end;
    end;

    if stall then
      undefine fifo[next].forward;
      undefine fifo[next].bypass;
    else
      if !pipe_busy() then
        grid := 0;
      end;
      fifo[next].phase := PIPE;
      fifo[next].stage := 1;
      fifo[next].to_raw := false;
      issued := true;
      if MUTANT != 4 then
        assert forall i: index_t do
          i = next | !in_pipe(i) | fifo[i].stage = 5 | fifo[i].stage = 9 | fifo[i].stage = 13
        end "tile entered off the slot grid";
      end;
      if fifo[next].bypass & youngest != same then
        cover "A-B-A at the slot rate takes in the second A" true;
      end;
      if same < queued & !fifo[next].forward & !fifo[next].bypass then
        cover "tile three slots behind its address reads the record" true;
      end;
      if fifo[next].forward then
        if fifo[youngest].stage = 5 then
          cover "same address back to back forwards at the slot rate" true;
        end;
      elsif youngest < queued then
        if fifo[youngest].stage = 9 then
          cover "tile issued eight cycles behind the youngest tile" true;
        end;
      end;
    end;
  end;

  -- stages, oldest tile first, so a cancel acts on younger tiles this cycle
  for i: index_t do
    if i < queued then
      switch fifo[i].phase

      case PIPE:
        alias t: fifo[i] do
        if t.stage <= 4 then
          tag_reads := tag_reads + 1;
        end;

        if t.stage = READ_STAGE then
          hit := false;
          for x: way_t do
            if lines[x].valid & lines[x].addr = t.addr then
              hit := true;
              w := x;
            end;
          end;
          if hit then
            t.way := w;
            t.match := matched[i] & MUTANT != 7;
            t.hold := held[i] & MUTANT != 7;
            record_reads := record_reads + 1;
            t.old_raw := lines[w].raw;
            if t.old_raw then
              t.slot := lines[w].slot;
            elsif !t.forward then
              t.input := lines[w].data;
            end;
          else
            assert !t.refill "tile missed again after its own fill";
            for j: index_t do
              if j = i + 1 & j < queued & fifo[j].phase = PIPE & fifo[j].stage = 2 then
                if lines[lru].valid & lines[lru].addr = fifo[j].addr then
                  cover "miss then same-set hit on the LRU way" true;
                end;
              end;
            end;
            if MUTANT != 1 then
              cancel_younger(i);
            end;
            t.phase := MISS;
            clear_tile(t);
          end;

        -- A raw line leaves for the park, also behind a raw tile of its own
        -- address, unless that tile turns the line into one plane. Every
        -- other tile behind a parked or running raw tile leaves and is
        -- issued again.
        elsif t.stage = 7 then
          if t.old_raw then
            assert !t.forward "forwarded from a tile whose line is raw";
          end;
          if t.old_raw & !t.hold then
            assert !(exists j: index_t do in_phase(j, PARK) end) "raw tile at cycle 7 found the park full";
            if engine_on then
              cover "raw tile parked while the engine runs" true;
            end;
            if t.match then
              cover "raw tile parks behind a raw tile of its address" true;
            end;
            cancel_younger(i);
            t.phase := PARK;
            undefine t.stage;
            undefine t.match;
            undefine t.hold;
          elsif t.old_raw | t.match | parked | engine_on then
            if t.hold then
              cover "raw tile held back by a one-plane tail" true;
            elsif !t.old_raw then
              cover "tile leaves at cycle 7 behind a raw tile" true;
            end;
            cancel_younger(i);
            t.phase := QUEUED;
            clear_tile(t);
          end;

        elsif t.stage >= 9 & t.stage <= 12 then
          k := t.stage - 9;
          if t.forward then
            v := bank[k];
            if k = 0 then
              t.input := v;
            elsif v != t.input then
              t.input.ver := bad();
            end;
          end;
          bank[k] := result(t, t.input);

        elsif t.stage = 13 then
          if t.forward & write_reg != t.input then
            t.input.ver := bad();
          end;
          write_reg := result(t, t.input);
          if t.effect = RAW then
            t.to_raw := true;
            t.rows_ok := true;
            -- Without the gate the tile at stage 9 of this cycle overwrites
            -- batch 0 of the winner bank that the raw rows are taken from.
            if MUTANT = 5 then
              for j: index_t do
                if j > i & in_pipe(j) then
                  if fifo[j].stage = 9 then
                    if fifo[j].forward then
                      bank[0] := result(fifo[j], bank[0]);
                    else
                      bank[0] := result(fifo[j], fifo[j].input);
                    end;
                  end;
                end;
              end;
            end;
            cancel_younger(i);
            cover "tile turns raw and cancels younger tiles" exists j: index_t do
              j > i & j < queued & fifo[j].phase = QUEUED end;
          end;

        elsif t.stage >= 14 then
          if t.to_raw then
            raw_users := raw_users + 1;
            if (t.stage - 14) % 2 = 0 then
              if bank[(t.stage - 14) / 2] != write_reg then
                t.rows_ok := false;
              end;
            end;
          end;
        end;

        if t.phase != PIPE then
          -- left the pipeline at cycle 6 or 7
        elsif t.stage = WRITE_STAGE then
          if t.effect != NO_PASS then
            record_writes := record_writes + 1;
            lines[t.way].dirty := true;
            if t.to_raw then
              take_slot(t.slot);
              lines[t.way].raw := true;
              lines[t.way].slot := t.slot;
              undefine lines[t.way].data;
            else
              lines[t.way].data := write_reg;
              -- the read registers of the tile two slots behind, which read
              -- in the cycle before, take the written record
              for j: index_t do
                if in_pipe(j) & fifo[j].stage = READ_STAGE + 1 & fifo[j].bypass & MUTANT != 2 then
                  cover "tile two slots behind takes the record write" true;
                  fifo[j].input := write_reg;
                end;
              end;
            end;
          end;
          if !t.to_raw then
            finish(i);
          end;
        elsif t.stage = LAST_STAGE then
          assert t.rows_ok "raw rows taken from another tile's winners";
          raw_rows[t.slot] := write_reg;
          finish(i);
        end;
        end;

      case PARK:
        alias t: fifo[i] do
        if (!engine_on | engine_end) & !late_tile then
          if engine_end then
            cover "engine takes a parked tile back to back" true;
          end;
          t.phase := ROWS;
          t.run := 0;
        end;
        end;

      -- Rows are read at the first count and written back at the last, and
      -- the record follows in the tail.
      case ROWS:
        alias t: fifo[i] do
        raw_users := raw_users + 1;
        if t.run = 0 then
          assert !raw_free[t.slot] "raw rows read from a free slot";
          t.input := raw_rows[t.slot];
        end;
        assert lines[t.way].valid & lines[t.way].addr = t.addr & lines[t.way].raw &
               lines[t.way].slot = t.slot "raw rows used on a slot that their line does not hold";
        if t.run = ROW_CYCLES - 1 then
          if t.effect = RAW then
            raw_rows[t.slot] := result(t, t.input);
          end;
          t.phase := TAIL;
          t.run := 0;
        else
          t.run := t.run + 1;
        end;
        end;

      -- The record is assembled in the first tail cycle and written in the
      -- next cycle that has no record read.
      -- A tail that turns the line into one plane takes out the tile of its
      -- line in the engine, at its first count, or else in the park, with
      -- every younger tile.
      case TAIL:
        alias t: fifo[i] do
        if t.run = 0 then
          t.run := 1;
          if t.effect = PLANE & MUTANT != 9 then
            found := false;
            for j: index_t do
              if !found & j > i & (in_phase(j, ROWS) | in_phase(j, PARK)) & fifo[j].addr = t.addr then
                found := true;
                assert !in_phase(j, ROWS) | fifo[j].run = 0 "one-plane tail met rows already running";
                assert !(exists x: index_t do x > j & in_pipe(x) & fifo[x].stage >= 8 end)
                  "one-plane tail met a tile past cycle 7";
                cover "one-plane tail takes out a tile of its line" true;
                fifo[j].phase := QUEUED;
                clear_tile(fifo[j]);
                cancel_younger(j);
                -- a younger miss still waits for the older tiles, and the
                -- rewind issues it again
                for x: index_t do
                  if x > j & in_phase(x, MISS) then
                    cover "one-plane tail drops a waiting miss" true;
                    fifo[x].phase := QUEUED;
                    clear_tile(fifo[x]);
                  end;
                end;
              end;
            end;
          end;
        elsif read_pending then
          cover "raw record write waits for a record read" true;
        else
          record_writes := record_writes + 1;
          v := result(t, t.input);
          if t.effect != NO_PASS then
            assert lines[t.way].valid & lines[t.way].addr = t.addr & lines[t.way].raw &
                   lines[t.way].slot = t.slot "raw record written for a slot that its line does not hold";
          end;
          if t.effect = RAW then
            lines[t.way].dirty := true;
          elsif t.effect = PLANE then
            raw_free[t.slot] := true;
            undefine raw_rows[t.slot];
            lines[t.way].raw := false;
            undefine lines[t.way].slot;
            lines[t.way].data := v;
            lines[t.way].dirty := true;
          end;
          finish(i);
        end;
        end;

      case MISS:
        alias t: fifo[i] do
        if settled[i] then
          w := lru;
          for x: way_t do
            if !lines[x].valid then w := x; end;
          end;
          evict(w);
          lines[w].valid := true;
          lines[w].addr := t.addr;
          lines[w].dirty := false;
          lines[w].raw := l2_raw[t.addr];
          if l2_raw[t.addr] then
            take_slot(lines[w].slot);
            raw_rows[lines[w].slot] := l2_data[t.addr];
          else
            lines[w].data := l2_data[t.addr];
          end;
          tag_writes := tag_writes + 1;
          record_writes := record_writes + 1;
          t.phase := QUEUED;
          clear_tile(t);
          t.refill := true;
        end;
        end;

      else
      end;
    end;
  end;

  -- single-port macros
  assert record_reads + record_writes <= 1 "record macro accessed twice in one cycle";
  assert tag_reads + tag_writes <= 1 "tag macro accessed twice in one cycle";
  assert raw_users <= 1 "raw row macros used twice in one cycle";

  -- advance
  for i: index_t do
    if in_pipe(i) then
      fifo[i].stage := fifo[i].stage + 1;
    end;
  end;
  grid := (grid + 1) % 4;

  -- retire from the head, return the tile credit
  while queued > 0 & fifo[0].phase = DONE do
    for i: index_t do
      if i + 1 < queued then
        fifo[i] := fifo[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine fifo[queued];
  end;

  -- arrival into the slice-edge register
  if arrive then
    fifo[queued].addr := a;
    fifo[queued].effect := e;
    fifo[queued].phase := QUEUED;
    fifo[queued].refill := false;
    queued := queued + 1;
    offered := offered + 1;
  end;

  -- canonical idle state
  if !pipe_busy() then
    grid := 0;
    undefine bank;
    undefine write_reg;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset a: addr_t; e: effect_t do
  rule "tile arrives"
    offered < TILES
  ==>
  begin
    cycle(true, a, e);
  end;
end;

rule "cycle without arrival"
  queued > 0
==>
begin
  cycle(false, 0, NO_PASS);
end;

rule "run complete"
  queued = 0 & offered = TILES
==>
begin
end;

-- ============================================================================
-- Start states
-- ============================================================================

-- Way 0 holds address 0 and way 1 address 1, the LRU way; address 2 misses.
-- Way order is symmetric, so only the formats are chosen.
ruleset raw0: boolean; raw1: boolean; raw2: boolean; drain: boolean do
  startstate "warm set"
  begin
    reserve := RAW_RESERVE;
    if drain | RAW_RESERVE >= RAW_SLOTS then
      reserve := RAW_SLOTS - 1;
    end;
    undefine fifo;
    queued := 0;
    offered := 0;
    grid := 0;
    lru := 1;
    undefine bank;
    undefine write_reg;
    undefine raw_rows;
    raw_next := 0;
    for s: slot_t do raw_free[s] := true; end;
    for x: addr_t do
      l2_data[x].addr := x;
      l2_data[x].ver := 0;
      latest[x] := 0;
    end;
    l2_raw[0] := raw0;
    l2_raw[1] := raw1;
    l2_raw[2] := raw2;
    for w: way_t do
      if l2_raw[w] & free_slots() = 0 then
        l2_raw[w] := false;
      end;
      undefine lines[w];
      lines[w].valid := true;
      lines[w].addr := w;
      lines[w].dirty := false;
      lines[w].raw := l2_raw[w];
      if l2_raw[w] then
        take_slot(lines[w].slot);
        raw_rows[lines[w].slot] := l2_data[w];
      else
        lines[w].data := l2_data[w];
      end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one line per tile address"
  forall x: way_t do forall y: way_t do
    x = y | !lines[x].valid | !lines[y].valid | lines[x].addr != lines[y].addr
  end end;

invariant "clean line matches L2"
  forall x: way_t do
    !lines[x].valid | lines[x].dirty | lines[x].raw | lines[x].data = l2_data[lines[x].addr]
  end;

invariant "raw slot held by exactly its line"
  forall s: slot_t do
    raw_free[s] = !(exists x: way_t do lines[x].valid & lines[x].raw & lines[x].slot = s end)
  end;

liveness "every tile retires" queued = 0;

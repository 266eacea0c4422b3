-- release protocol of the deskew buffer, one rule firing per clk edge

const
  FINGERS : 2;

  -- two codes only: the arbiter hands the turn to the other code, and a join has ja and jb
  CODES : 2;
  ROWS : 2;
  MODULUS : 16;
  SPACING : 4;
  BACKLOG : 1;
  CREDITS : 1;
  JOIN_BELOW : 1;
  JOIN_ABOVE : 1;

  -- a pair this far ahead of the read pointer retires the fingers that have not passed
  -- it; fingers may run ahead until one pair short of half the modulus
  RETIRE : ROWS + 1;
  SEND_LIMIT : MODULUS / 2 - 1;
  LEAD_LIMIT : MODULUS / 2 - 2;

  -- edges a complete row may wait with a credit free; a single credit stays out for at
  -- least one edge after every grant, which shortens the bound
  WAIT_LIMIT : CREDITS > 1 ? CODES * SPACING - 1 : (SPACING = 2 ? 2 : CODES * SPACING - 3);

  -- false gives the contract's literal reading
  GUARD_FLAGS : true;
  CLEAR_ON_DISABLE : true;
  NEED_FINGER : true;
  SKIP_ROWS : true;
  RETIREMENT : true;

  -- true for the drain run: commands first, then pairs only
  SETUP_FIRST : false;

type
  finger_t : scalarset(FINGERS);
  code_t : scalarset(CODES);
  row_t : 0..ROWS-1;
  pair_t : 0..MODULUS-1;
  lead_t : -(MODULUS/2)..MODULUS/2-1;
  join_t : -JOIN_BELOW..JOIN_ABOVE;
  credit_t : 0..CREDITS;
  gap_t : 0..SPACING-1;
  wait_t : 0..WAIT_LIMIT;
  backlog_t : 0..MODULUS;

  pair_in_t : record
    valid : boolean;
    finger : finger_t;
    code : code_t;
    pair : pair_t;
  end;

  write_t : record
    valid : boolean;
    finger : finger_t;
    code : code_t;
    row : row_t;
    pair : pair_t;
  end;

  read_t : record
    valid : boolean;
    code : code_t;
    row : row_t;
    pair : pair_t;
    first : boolean;
    skip : boolean;
    mask : array [finger_t] of boolean;
  end;

var
  finger_en : array [finger_t] of boolean;
  code_run : array [code_t] of boolean;
  retired : array [finger_t] of array [code_t] of boolean;
  skipping : array [code_t] of boolean;
  progress : array [finger_t] of array [code_t] of pair_t;
  read_ptr : array [code_t] of pair_t;
  fresh : array [code_t] of boolean;
  written : array [finger_t] of array [code_t] of array [row_t] of boolean;
  sram : array [finger_t] of array [code_t] of array [row_t] of pair_t;

  -- pipeline registers by edge
  ingress : pair_in_t;
  wr_cmd : write_t;
  wr_chan : write_t;
  complete : array [code_t] of boolean;
  rd_cmd : read_t;
  rd_chan : read_t;

  turn : code_t;
  gap : gap_t;
  credits : credit_t;
  desp_ready : boolean;

  -- checker state
  next_pair : array [finger_t] of array [code_t] of pair_t;
  member : array [finger_t] of array [code_t] of array [row_t] of boolean;
  last_read : array [code_t] of pair_t;
  waiting : array [code_t] of wait_t;
  quiet : boolean;

function lead(a : pair_t; b : pair_t) : lead_t;
begin
  return (a - b + MODULUS + MODULUS / 2) % MODULUS - MODULUS / 2;
end;

function any_finger() : boolean;
begin
  for f : finger_t do
    if finger_en[f] then
      return true;
    end;
  end;
  return false;
end;

-- enabled and not retired from the code
function serving(f : finger_t; c : code_t) : boolean;
begin
  return finger_en[f] & !retired[f][c];
end;

function any_serving(c : code_t) : boolean;
begin
  for f : finger_t do
    if serving(f, c) then
      return true;
    end;
  end;
  return false;
end;

function any_code() : boolean;
begin
  for c : code_t do
    if code_run[c] then
      return true;
    end;
  end;
  return false;
end;

-- every serving finger has passed the read pointer
function passed(c : code_t) : boolean;
begin
  for f : finger_t do
    if serving(f, c) then
      if lead(progress[f][c], read_ptr[c]) <= 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- complete row as the contract means it, with an enabled finger
function row_complete(c : code_t) : boolean;
begin
  if !code_run[c] then
    return false;
  end;
  if !any_serving(c) then
    return false;
  end;
  return passed(c);
end;

-- what the release loads into its complete flags
function flag_complete(c : code_t) : boolean;
begin
  if !code_run[c] then
    return false;
  end;
  if NEED_FINGER & !any_serving(c) then
    return false;
  end;
  return passed(c);
end;

function backlog(c : code_t) : backlog_t;
var
  least : backlog_t;
  d : lead_t;
begin
  if !any_serving(c) then
    if NEED_FINGER then
      return 0;
    else
      return MODULUS;
    end;
  end;
  least := MODULUS;
  for f : finger_t do
    if serving(f, c) then
      d := lead(progress[f][c], read_ptr[c]);
      if d < 0 then
        least := 0;
      elsif d < least then
        least := d;
      end;
    end;
  end;
  return least;
end;

function read_pending(c : code_t) : boolean;
begin
  if rd_cmd.valid then
    if rd_cmd.code = c then
      return true;
    end;
  end;
  if rd_chan.valid then
    if rd_chan.code = c then
      return true;
    end;
  end;
  return false;
end;

function first_pending(c : code_t) : boolean;
begin
  if rd_cmd.valid then
    if rd_cmd.code = c & rd_cmd.first then
      return true;
    end;
  end;
  if rd_chan.valid then
    if rd_chan.code = c & rd_chan.first then
      return true;
    end;
  end;
  return false;
end;

-- sram cells that hold data somebody will still read
function cell_live(f : finger_t; c : code_t; r : row_t) : boolean;
begin
  if rd_cmd.valid then
    if rd_cmd.code = c & rd_cmd.row = r & rd_cmd.mask[f] then
      return true;
    end;
  end;
  if rd_chan.valid then
    if rd_chan.code = c & rd_chan.row = r & rd_chan.mask[f] then
      return true;
    end;
  end;
  if !written[f][c][r] then
    return false;
  end;
  if wr_cmd.valid then
    if wr_cmd.finger = f & wr_cmd.code = c & wr_cmd.row = r then
      return false;
    end;
  end;
  if wr_chan.valid then
    if wr_chan.finger = f & wr_chan.code = c & wr_chan.row = r then
      return false;
    end;
  end;
  return true;
end;

-- a join offset only for a running code, so that no two rules do the same; a finger
-- joins no further behind an enabled finger than the retirement lead
function joins_allowed(f : finger_t; c : code_t; ja : join_t; jb : join_t) : boolean;
begin
  if finger_en[f] then
    return false;
  end;
  for k : code_t do
    if code_run[k] then
      for g : finger_t do
        if serving(g, k) then
          if lead(progress[g][k], read_ptr[k]) >= RETIRE then
            return false;
          end;
        end;
      end;
    end;
  end;
  if !code_run[c] & ja != 0 then
    return false;
  end;
  if jb != 0 then
    for k : code_t do
      if k != c & code_run[k] then
        return true;
      end;
    end;
    return false;
  end;
  return true;
end;

function offer() : boolean;
begin
  return desp_ready & (quiet | !SETUP_FIRST);
end;

function ret_ok(ret : boolean) : boolean;
begin
  return !ret | credits < CREDITS;
end;

procedure lower(var x : pair_t; shift : pair_t);
begin
  if !isundefined(x) then
    x := (x + MODULUS - shift) % MODULUS;
  end;
end;

-- pair numbers of a code move down by whole windows so that states repeat
procedure rebase(c : code_t);
var
  shift : pair_t;
begin
  if code_run[c] then
    if !fresh[c] & read_ptr[c] >= ROWS & !first_pending(c) then
      shift := read_ptr[c] - read_ptr[c] % ROWS;
      lower(read_ptr[c], shift);
      lower(last_read[c], shift);
      for f : finger_t do
        lower(progress[f][c], shift);
        lower(next_pair[f][c], shift);
        for r : row_t do
          lower(sram[f][c][r], shift);
        end;
      end;
      if ingress.valid then
        if ingress.code = c then
          lower(ingress.pair, shift);
        end;
      end;
      if wr_cmd.valid then
        if wr_cmd.code = c then
          lower(wr_cmd.pair, shift);
        end;
      end;
      if wr_chan.valid then
        if wr_chan.code = c then
          lower(wr_chan.pair, shift);
        end;
      end;
      if rd_cmd.valid then
        if rd_cmd.code = c then
          lower(rd_cmd.pair, shift);
        end;
      end;
      if rd_chan.valid then
        if rd_chan.code = c then
          lower(rd_chan.pair, shift);
        end;
      end;
    end;
  end;
end;

-- a code granted at the last edge, whose complete flag is one grant behind
function just_granted(c : code_t) : boolean;
begin
  if rd_cmd.valid then
    if rd_cmd.code = c then
      return true;
    end;
  end;
  return false;
end;

-- after a disable or retirement, a row that no enabled finger wrote is skipped
function skippable(c : code_t) : boolean;
begin
  if !SKIP_ROWS | !skipping[c] then
    return false;
  end;
  for f : finger_t do
    if finger_en[f] & written[f][c][read_ptr[c] % ROWS] then
      return false;
    end;
  end;
  return true;
end;

function any_served() : boolean;
begin
  for c : code_t do
    if code_run[c] then
      if any_serving(c) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clock(code_cmd : boolean; cmd_code : code_t; finger_cmd : boolean; ret : boolean);
var
  hit : array [code_t] of boolean;
  granted : boolean;
  skipped : boolean;
  empty : boolean;
  gcode : code_t;
  grow : row_t;
  new_rd : read_t;
  new_wr : write_t;
  new_complete : array [code_t] of boolean;
  new_ready : boolean;
  classify : boolean;
  pf : finger_t;
  pc : code_t;
  d : lead_t;
begin
  for k : code_t do
    hit[k] := code_cmd & k = cmd_code;
  end;

  -- sram port b read, edge 5; a skip reads nothing
  if rd_chan.valid then
    if wr_chan.valid & !rd_chan.skip then
      if wr_chan.code = rd_chan.code & wr_chan.row = rd_chan.row then
        error "write and read of one row in one cycle";
      end;
    end;
    for k : finger_t do
      if rd_chan.mask[k] then
        if isundefined(sram[k][rd_chan.code][rd_chan.row]) then
          error "read data is the row's pair";
        elsif sram[k][rd_chan.code][rd_chan.row] != rd_chan.pair then
          error "read data is the row's pair";
        end;
      end;
    end;
    if rd_chan.first then
      assert rd_chan.pair = 0 "rows of a code read in pair order";
    elsif isundefined(last_read[rd_chan.code]) then
      error "rows of a code read in pair order";
    else
      assert rd_chan.pair = (last_read[rd_chan.code] + 1) % MODULUS "rows of a code read in pair order";
    end;
    last_read[rd_chan.code] := rd_chan.pair;
    for k : finger_t do
      undefine sram[k][rd_chan.code][rd_chan.row];
    end;
  end;

  -- sram port a write, edge 3
  if wr_chan.valid then
    sram[wr_chan.finger][wr_chan.code][wr_chan.row] := wr_chan.pair;
  end;

  -- arbiter grant, edge 3; reads first, skips without spacing or credit
  granted := false;
  skipped := false;
  if gap = SPACING - 1 & credits > 0 then
    if complete[turn] & !skippable(turn) & !just_granted(turn) then
      granted := true;
      gcode := turn;
    else
      for k : code_t do
        if !granted & complete[k] & !skippable(k) & !just_granted(k) then
          granted := true;
          gcode := k;
        end;
      end;
    end;
  end;
  if !granted then
    if complete[turn] & skippable(turn) & !just_granted(turn) then
      skipped := true;
      gcode := turn;
    else
      for k : code_t do
        if !skipped & complete[k] & skippable(k) & !just_granted(k) then
          skipped := true;
          gcode := k;
        end;
      end;
    end;
  end;
  undefine new_rd;
  new_rd.valid := false;
  if granted | skipped then
    if !row_complete(gcode) then
      error "granted row is complete";
    end;
    grow := read_ptr[gcode] % ROWS;
    new_rd.valid := true;
    new_rd.code := gcode;
    new_rd.row := grow;
    new_rd.pair := read_ptr[gcode];
    new_rd.first := fresh[gcode];
    new_rd.skip := skipped;
    for k : finger_t do
      new_rd.mask[k] := granted & finger_en[k] & written[k][gcode][grow];
      if new_rd.mask[k] & !member[k][gcode][grow] then
        error "a masked finger wrote the row after it joined";
      end;
      if skipped & serving(k, gcode) then
        if member[k][gcode][grow] then
          error "a skipped row holds no pair of an enabled finger";
        end;
        if !isundefined(sram[k][gcode][grow]) then
          if sram[k][gcode][grow] = read_ptr[gcode] then
            error "a skipped row holds no pair of an enabled finger";
          end;
        end;
        if wr_cmd.valid then
          if wr_cmd.finger = k & wr_cmd.code = gcode & wr_cmd.row = grow then
            error "a skipped row holds no pair of an enabled finger";
          end;
        end;
        if wr_chan.valid then
          if wr_chan.finger = k & wr_chan.code = gcode & wr_chan.row = grow then
            error "a skipped row holds no pair of an enabled finger";
          end;
        end;
      end;
    end;
    if granted & skipping[gcode] then
      empty := true;
      for k : finger_t do
        if new_rd.mask[k] then
          empty := false;
        end;
      end;
      if empty then
        error "no row without a pair is read after a disable";
      end;
    end;
  end;

  -- complete rows wait for a bounded time, not counting edges without a credit
  for k : code_t do
    if !code_cmd & !finger_cmd & row_complete(k) & !((granted | skipped) & gcode = k) then
      if credits > 0 then
        if waiting[k] = WAIT_LIMIT then
          error "complete row granted in time";
        end;
        waiting[k] := waiting[k] + 1;
      end;
    else
      waiting[k] := 0;
    end;
  end;

  -- complete flags, edge 2
  for k : code_t do
    new_complete[k] := flag_complete(k);
    if GUARD_FLAGS & (hit[k] | finger_cmd) then
      new_complete[k] := false;
    end;
  end;

  -- desp_ready register
  new_ready := credits > 0;
  for k : code_t do
    if code_run[k] then
      if backlog(k) >= BACKLOG then
        new_ready := false;
      end;
    end;
  end;

  -- pair lookup, edge 1
  classify := false;
  undefine new_wr;
  new_wr.valid := false;
  if ingress.valid then
    pf := ingress.finger;
    pc := ingress.code;
    if serving(pf, pc) & code_run[pc] & !hit[pc] then
      classify := true;
      d := lead(progress[pf][pc], read_ptr[pc]);
      if d >= 0 & d < ROWS then
        new_wr.valid := true;
        new_wr.finger := pf;
        new_wr.code := pc;
        new_wr.row := progress[pf][pc] % ROWS;
        new_wr.pair := ingress.pair;
      end;
    end;
  end;

  -- read pointer and freed row
  if granted | skipped then
    read_ptr[gcode] := (read_ptr[gcode] + 1) % MODULUS;
    fresh[gcode] := false;
    for k : finger_t do
      written[k][gcode][grow] := false;
      member[k][gcode][grow] := false;
    end;
    for k : code_t do
      if k != gcode then
        turn := k;
      end;
    end;
  end;
  if granted then
    credits := credits - 1;
    gap := 0;
  elsif gap < SPACING - 1 then
    gap := gap + 1;
  end;
  if ret then
    credits := credits + 1;
  end;

  -- retirement of the fingers that have not passed the current row
  if classify & RETIREMENT & d >= RETIRE then
    for k : finger_t do
      if k != pf & serving(k, pc) then
        if lead(progress[k][pc], read_ptr[pc]) <= 0 then
          retired[k][pc] := true;
          skipping[pc] := true;
        end;
      end;
    end;
  end;

  -- pair number update
  if classify then
    if d < 0 then
      progress[pf][pc] := (progress[pf][pc] + 1) % MODULUS;
    elsif d >= ROWS then
      progress[pf][pc] := (progress[pf][pc] + 1) % MODULUS;
    else
      written[pf][pc][new_wr.row] := true;
      member[pf][pc][new_wr.row] := true;
      progress[pf][pc] := (progress[pf][pc] + 1) % MODULUS;
    end;
  end;

  -- pipeline advance
  rd_chan := rd_cmd;
  rd_cmd := new_rd;
  wr_chan := wr_cmd;
  wr_cmd := new_wr;
  complete := new_complete;
  desp_ready := new_ready;
end;

procedure start_code(c : code_t);
begin
  code_run[c] := true;
  read_ptr[c] := 0;
  fresh[c] := true;
  skipping[c] := false;
  for k : finger_t do
    retired[k][c] := false;
  end;
  for k : finger_t do
    if finger_en[k] then
      progress[k][c] := 0;
      next_pair[k][c] := 0;
    end;
    for r : row_t do
      written[k][c][r] := false;
      member[k][c][r] := false;
    end;
  end;
end;

procedure stop_code(c : code_t);
begin
  code_run[c] := false;
  skipping[c] := false;
  for k : finger_t do
    for r : row_t do
      written[k][c][r] := false;
      member[k][c][r] := false;
    end;
  end;
end;

-- code c joins at ja, the other code at jb, a code started with the finger at 0
procedure enable_finger(f : finger_t; c : code_t; ja : join_t; jb : join_t; with_start : boolean);
begin
  finger_en[f] := true;
  for k : code_t do
    retired[f][k] := false;
    if code_run[k] then
      if with_start & k = c then
        progress[f][k] := 0;
      elsif k = c then
        progress[f][k] := (read_ptr[k] + ja + MODULUS) % MODULUS;
      else
        progress[f][k] := (read_ptr[k] + jb + MODULUS) % MODULUS;
      end;
      next_pair[f][k] := progress[f][k];
    end;
  end;
end;

procedure disable_finger(f : finger_t);
begin
  finger_en[f] := false;
  for k : code_t do
    retired[f][k] := false;
    if code_run[k] then
      skipping[k] := true;
    end;
    for r : row_t do
      if CLEAR_ON_DISABLE then
        written[f][k][r] := false;
      end;
      member[f][k][r] := false;
    end;
  end;
end;

procedure no_pair();
begin
  undefine ingress;
  ingress.valid := false;
end;

-- ingress register, edge 0; fingers stay one pair short of half the modulus ahead
procedure accept(sf : finger_t; sc : code_t);
begin
  if serving(sf, sc) & code_run[sc] then
    if lead(next_pair[sf][sc], read_ptr[sc]) >= SEND_LIMIT then
      no_pair();
      return;
    end;
  end;
  ingress.valid := true;
  ingress.finger := sf;
  ingress.code := sc;
  if serving(sf, sc) & code_run[sc] then
    ingress.pair := next_pair[sf][sc];
    next_pair[sf][sc] := (next_pair[sf][sc] + 1) % MODULUS;
  else
    undefine ingress.pair;
  end;
end;

procedure tidy();
begin
  -- fields without meaning are undefined
  for k : finger_t do
    for m : code_t do
      if !serving(k, m) | !code_run[m] then
        undefine progress[k][m];
        undefine next_pair[k][m];
      end;
      if !code_run[m] then
        retired[k][m] := false;
      end;
    end;
  end;
  for m : code_t do
    if !code_run[m] then
      skipping[m] := false;
      undefine read_ptr[m];
      undefine fresh[m];
      waiting[m] := 0;
    end;
    if !read_pending(m) then
      if !code_run[m] then
        undefine last_read[m];
      elsif fresh[m] then
        undefine last_read[m];
      end;
    end;
  end;
  for k : finger_t do
    for m : code_t do
      for r : row_t do
        if !isundefined(sram[k][m][r]) then
          if !cell_live(k, m, r) then
            undefine sram[k][m][r];
          end;
        end;
      end;
    end;
  end;
  for m : code_t do
    rebase(m);
  end;
end;

startstate "reset"
begin
  for f : finger_t do
    finger_en[f] := false;
    for c : code_t do
      retired[f][c] := false;
      undefine progress[f][c];
      undefine next_pair[f][c];
      for r : row_t do
        written[f][c][r] := false;
        member[f][c][r] := false;
        undefine sram[f][c][r];
      end;
    end;
  end;
  for c : code_t do
    code_run[c] := false;
    skipping[c] := false;
    undefine read_ptr[c];
    undefine fresh[c];
    undefine last_read[c];
    complete[c] := false;
    waiting[c] := 0;
    turn := c;
  end;
  undefine ingress;
  ingress.valid := false;
  undefine wr_cmd;
  wr_cmd.valid := false;
  undefine wr_chan;
  wr_chan.valid := false;
  undefine rd_cmd;
  rd_cmd.valid := false;
  undefine rd_chan;
  rd_chan.valid := false;
  gap := SPACING - 1;
  credits := CREDITS;
  desp_ready := false;
  quiet := false;
end;

rule "commands end"
  SETUP_FIRST & !quiet
==>
begin
  quiet := true;
end;

ruleset ret : boolean do
  rule "edge"
    ret_ok(ret)
  ==>
  begin
    clock(false, turn, false, ret);
    no_pair();
    tidy();
  end;

  ruleset sf : finger_t; sc : code_t do
    rule "edge with pair"
      ret_ok(ret) & offer()
    ==>
    begin
      clock(false, turn, false, ret);
      accept(sf, sc);
      tidy();
    end;
  end;

  ruleset c : code_t do
    rule "edge with start"
      ret_ok(ret) & !quiet
    ==>
    begin
      clock(true, c, false, ret);
      start_code(c);
      no_pair();
      tidy();
    end;

    rule "edge with stop"
      ret_ok(ret) & !quiet & code_run[c]
    ==>
    begin
      clock(true, c, false, ret);
      stop_code(c);
      no_pair();
      tidy();
    end;

    ruleset sf : finger_t; sc : code_t do
      rule "edge with start and pair"
        ret_ok(ret) & !quiet & offer()
      ==>
      begin
        clock(true, c, false, ret);
        start_code(c);
        accept(sf, sc);
        tidy();
      end;

      rule "edge with stop and pair"
        ret_ok(ret) & !quiet & code_run[c] & offer()
      ==>
      begin
        clock(true, c, false, ret);
        stop_code(c);
        accept(sf, sc);
        tidy();
      end;
    end;
  end;

  ruleset f : finger_t do
    rule "edge with disable"
      ret_ok(ret) & !quiet & finger_en[f]
    ==>
    begin
      clock(false, turn, true, ret);
      disable_finger(f);
      no_pair();
      tidy();
    end;

    ruleset sf : finger_t; sc : code_t do
      rule "edge with disable and pair"
        ret_ok(ret) & !quiet & finger_en[f] & offer()
      ==>
      begin
        clock(false, turn, true, ret);
        disable_finger(f);
        accept(sf, sc);
        tidy();
      end;
    end;

    ruleset ja : join_t; jb : join_t do
      rule "edge with enable"
        ret_ok(ret) & !quiet & joins_allowed(f, turn, ja, jb)
      ==>
      var
        anchor : code_t;
      begin
        anchor := turn;
        clock(false, turn, true, ret);
        enable_finger(f, anchor, ja, jb, false);
        no_pair();
        tidy();
      end;

      ruleset sf : finger_t; sc : code_t do
        rule "edge with enable and pair"
          ret_ok(ret) & !quiet & joins_allowed(f, turn, ja, jb) & offer()
        ==>
        var
          anchor : code_t;
        begin
          anchor := turn;
          clock(false, turn, true, ret);
          enable_finger(f, anchor, ja, jb, false);
          accept(sf, sc);
          tidy();
        end;
      end;
    end;

    ruleset c : code_t; jb : join_t do
      rule "edge with enable and start"
        ret_ok(ret) & !quiet & joins_allowed(f, c, 0, jb)
      ==>
      begin
        clock(true, c, true, ret);
        start_code(c);
        enable_finger(f, c, 0, jb, true);
        no_pair();
        tidy();
      end;

      ruleset sf : finger_t; sc : code_t do
        rule "edge with enable, start and pair"
          ret_ok(ret) & !quiet & joins_allowed(f, c, 0, jb) & offer()
        ==>
        begin
          clock(true, c, true, ret);
          start_code(c);
          enable_finger(f, c, 0, jb, true);
          accept(sf, sc);
          tidy();
        end;
      end;
    end;
  end;
end;

-- no enabled finger behind the read pointer by more than a join allows
function pointer_behind() : boolean;
begin
  for f : finger_t do
    for c : code_t do
      if serving(f, c) & code_run[c] then
        if lead(progress[f][c], read_ptr[c]) < -JOIN_BELOW then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- every lead at least one pair short of what the environment allows, so none wraps
function leads_bounded() : boolean;
begin
  for f : finger_t do
    for c : code_t do
      if serving(f, c) & code_run[c] then
        if lead(progress[f][c], read_ptr[c]) > LEAD_LIMIT then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "the read pointer never passes an enabled finger's pair number"
  pointer_behind();

invariant "no pair number wraps against the read pointer"
  leads_bounded();

liveness "a read follows once commands end"
  !quiet | rd_chan.valid | !any_served();

const
  BINS: 2;
  WINDOW: 6;                    -- forward gaps 1 to WINDOW
  LAST: 11;                     -- P5 + WINDOW
  MAXLAG: 15;
  PHANTOM: MAXLAG;              -- result of a detect-only pixel, never a state to start from

type
  bin_t: 0..BINS-1;
  choice_t: 0..BINS;            -- BINS is a bubble
  stage_t: 0..LAST;
  lag_t: 0..MAXLAG;             -- learning pixels of the bin issued after the one that wrote a version

  slot_t: record
    valid: boolean;
    bin: bin_t;
    expect: lag_t;              -- lag of the state it must start from
    read: lag_t;                -- map read data
    read_unknown: boolean;      -- read met a write of its word on one edge
    mean_new: lag_t;            -- M' and C', from P4
    var_new: lag_t;             -- V', from P6
  end;

var
  pipe: array[stage_t] of slot_t;
  map: array[bin_t] of lag_t;
  learn: array[bin_t] of boolean;

-- HELPERS

function older(lag: lag_t): lag_t;
begin
  if lag < MAXLAG then return lag + 1; else return lag; endif;
end;

function newer(lag: lag_t): lag_t;
begin
  return lag - 1;
end;

function is_source(i: stage_t; b: bin_t): boolean;
begin
  return pipe[i].valid & pipe[i].bin = b & learn[b];
end;

procedure clear_slot(i: stage_t);
begin
  undefine pipe[i];
  pipe[i].valid := false;
end;

-- Versions are kept as lags so the state space stays finite. A learning
-- pixel must start from lag 1 as counted at its issue, a detect-only pixel
-- from lag 0.
procedure age(b: bin_t);
begin
  map[b] := older(map[b]);
  for i: stage_t do
    if pipe[i].valid & pipe[i].bin = b then
      if !isundefined(pipe[i].expect) then pipe[i].expect := older(pipe[i].expect); endif;
      if !isundefined(pipe[i].read) then pipe[i].read := older(pipe[i].read); endif;
      if !isundefined(pipe[i].mean_new) then pipe[i].mean_new := older(pipe[i].mean_new); endif;
      if !isundefined(pipe[i].var_new) then pipe[i].var_new := older(pipe[i].var_new); endif;
    endif;
  endfor;
end;

-- START

ruleset learn0: boolean; learn1: boolean do
  startstate "empty pipeline"
    for b: bin_t do map[b] := 0; endfor;
    learn[0] := learn0;
    learn[1] := learn1;
    for i: stage_t do clear_slot(i); endfor;
  endstartstate;
endruleset;

-- ONE CLOCK CYCLE

ruleset input: choice_t do
  rule "clock"
    true
  ==>
  var
    found: boolean;
    selected: lag_t;
    write_bin: choice_t;
  begin
    -- P3 mean and count mux, nearest source first
    if pipe[3].valid then
      found := false;
      for gap := 1 to WINDOW do
        if !found & is_source(3 + gap, pipe[3].bin) then
          found := true;
          selected := pipe[3 + gap].mean_new;
        endif;
      endfor;
      if !found then
        assert !pipe[3].read_unknown "mean taken from a read that met a write on one edge";
        selected := pipe[3].read;
      endif;
      assert selected = pipe[3].expect "mean update does not start from the previous update of its bin";
      if learn[pipe[3].bin] then
        pipe[3].mean_new := newer(selected);
      else
        pipe[3].mean_new := PHANTOM;
      endif;
    endif;

    -- P5 variance mux
    if pipe[5].valid then
      found := false;
      for gap := 1 to WINDOW do
        if !found & is_source(5 + gap, pipe[5].bin) then
          found := true;
          selected := pipe[5 + gap].var_new;
        endif;
      endfor;
      if !found then
        assert !pipe[5].read_unknown "variance taken from a read that met a write on one edge";
        selected := pipe[5].read;
      endif;
      assert selected = pipe[5].expect "variance update does not start from the previous update of its bin";
      if learn[pipe[5].bin] then
        pipe[5].var_new := newer(selected);
      else
        pipe[5].var_new := PHANTOM;
      endif;
    endif;

    -- edge: write-back at P6/P7, read at P0/P1
    write_bin := BINS;
    if pipe[6].valid & learn[pipe[6].bin] then
      write_bin := pipe[6].bin;
    endif;
    if pipe[0].valid then
      if pipe[0].bin = write_bin then
        pipe[0].read_unknown := true;
        undefine pipe[0].read;
      else
        pipe[0].read_unknown := false;
        pipe[0].read := map[pipe[0].bin];
      endif;
    endif;
    if write_bin != BINS then
      map[write_bin] := pipe[6].mean_new;
    endif;

    -- shift
    for i := LAST to 1 by -1 do
      pipe[i] := pipe[i - 1];
    endfor;

    -- drop what later stages never use
    for i: stage_t do
      if pipe[i].valid then
        if i > 5 then
          undefine pipe[i].expect;
          undefine pipe[i].read;
          undefine pipe[i].read_unknown;
        endif;
        if i > 9 then
          undefine pipe[i].mean_new;
        endif;
      endif;
    endfor;

    -- issue the next pixel into P0
    clear_slot(0);
    if input != BINS then
      if learn[input] then
        age(input);
        pipe[0].expect := 1;
      else
        pipe[0].expect := 0;
      endif;
      pipe[0].valid := true;
      pipe[0].bin := input;
    endif;
  endrule;
endruleset;

-- A detect-only pixel never writes, so the map of a bin without learning
-- stays at the version it started with.
invariant "detect-only bin unchanged"
  forall b: bin_t do !learn[b] -> map[b] = 0 endforall;

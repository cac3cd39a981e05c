-- ============================================================================
-- tile_pipeline.m : tile buffer pair pipeline, cycle by cycle
-- ============================================================================

const
  WORDS          : 2;
  ROWS           : 4;

  -- Rejected alternatives: setting one of these to false reproduces the
  -- failure that made the design choose it.
  COUNT_WITH_DATA: true;
  REOPEN_AT_END  : true;
  ACCEPT_CHECKS  : true;

type
  channel_t : 0..1;
  slot_t    : 0..1;
  sequence_t: 0..3;
  word_t    : 0..WORDS-1;
  row_t     : 0..ROWS-1;
  count_t   : 0..ROWS;

  tag_t : record
    sequence : sequence_t;
    epoch    : boolean;
  end;

  partition_t : record
    sequence  : sequence_t;
    word      : word_t;
    has_word  : boolean;
    tag       : tag_t;
    presented : boolean;
  end;

  write_reg_t : record
    valid  : boolean;
    accept : boolean;
    slot   : slot_t;
    row    : row_t;
    tag    : tag_t;
  end;

var
  -- partitions 2k and 2k+1
  part        : array [channel_t] of partition_t;

  -- registered outputs toward the partitions
  ready_q     : array [channel_t] of boolean;
  slot_open_q : boolean;
  slot_gen_q  : array [slot_t] of boolean;
  flush_q     : boolean;
  last_grant  : channel_t;

  -- write path
  write_reg   : write_reg_t;

  -- slot table
  slot_gen    : array [slot_t] of boolean;
  count       : array [slot_t] of count_t;
  others_done : array [slot_t] of boolean;
  sram        : array [slot_t] of array [row_t] of tag_t;

  -- drain
  drain_active: boolean;
  drain_slot  : slot_t;
  drain_row   : row_t;
  drain_seq   : sequence_t;
  drain_tag   : tag_t;

  -- flush and environment
  flushing    : boolean;
  epoch       : boolean;
  quiet       : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function seq_slot(q: sequence_t): slot_t;
begin
  return q % 2;
end;

function seq_gen(q: sequence_t): boolean;
begin
  return q >= 2;
end;

function word_row(c: channel_t; w: word_t): row_t;
begin
  return c * WORDS + w;
end;

-- wr_valid, from the slot state that the partition sees this cycle
function wr_valid(c: channel_t): boolean;
var q: sequence_t;
begin
  if !part[c].has_word | flush_q then
    return false;
  end;
  q := part[c].sequence;
  return slot_open_q & slot_gen_q[seq_slot(q)] = seq_gen(q);
end;

procedure clear_sram(s: slot_t);
begin
  for r: row_t do
    undefine sram[s][r];
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

ruleset arrive_0: boolean; arrive_1: boolean; others: boolean;
        flush_start: boolean; flush_end: boolean do
rule "core clock edge"
  (!flush_start | (!quiet & !flushing)) &
  (!flush_end | (flushing & !drain_active)) &
  !(flush_start & flush_end)
==>
var
  arrive      : array [channel_t] of boolean;
  valid       : array [channel_t] of boolean;
  granted     : boolean;
  grant       : channel_t;
  next_write  : write_reg_t;
  written     : array [slot_t] of boolean;
  counted     : array [slot_t] of boolean;
  reopen      : array [slot_t] of boolean;
  start_drain : boolean;
  next_slot   : slot_t;
  read_slot   : slot_t;
  next_count  : count_t;
  was_flushing: boolean;
  was_gen     : array [slot_t] of boolean;
begin
  arrive[0] := arrive_0;
  arrive[1] := arrive_1;
  was_flushing := flushing;
  was_gen := slot_gen;

  -- partition outputs
  for c: channel_t do
    valid[c] := wr_valid(c);
    if part[c].presented & !flush_q then
      assert valid[c] "wr_valid withdrawn before its handshake";
    end;
  end;

  -- handshake, at most one grant per pair
  granted := false;
  for c: channel_t do
    if valid[c] & ready_q[c] then
      assert !granted "two words granted in one cycle";
      granted := true;
      grant := c;
    end;
  end;

  -- write register: accept reads the slot table now, the count follows later
  next_write.valid := granted;
  if granted then
    next_write.accept := !flushing | !ACCEPT_CHECKS;
    next_write.slot := seq_slot(part[grant].sequence);
    next_write.row := word_row(grant, part[grant].word);
    next_write.tag := part[grant].tag;
  else
    undefine next_write.accept;
    undefine next_write.slot;
    undefine next_write.row;
    undefine next_write.tag;
  end;

  -- SRAM write from the write register
  for s: slot_t do
    written[s] := false;
    reopen[s] := false;
  end;
  if write_reg.valid & write_reg.accept then
    assert isundefined(sram[write_reg.slot][write_reg.row].sequence)
           "tile row written twice";
    assert flushing | write_reg.tag.epoch = epoch
           "word from before the flush written";
    sram[write_reg.slot][write_reg.row] := write_reg.tag;
    written[write_reg.slot] := true;
  end;

  -- drain start from the count register, row 0 read in the same cycle
  next_slot := seq_slot(drain_seq);
  start_drain := !drain_active & !flushing &
                 slot_gen[next_slot] = seq_gen(drain_seq) &
                 count[next_slot] = ROWS & others_done[next_slot];
  if start_drain then
    drain_active := true;
    drain_slot := next_slot;
    drain_row := 0;
    drain_tag.sequence := drain_seq;
    drain_tag.epoch := epoch;
    drain_seq := (drain_seq + 1) % 4;
    if !REOPEN_AT_END then
      reopen[next_slot] := true;
    end;
  end;

  -- drain read, on the single port that the write also uses
  if drain_active then
    read_slot := drain_slot;
    assert !written[read_slot] "read and write of one SRAM in one cycle";
    if isundefined(sram[read_slot][drain_row].sequence) then
      error "drain read a row that is not written";
    end;
    assert sram[read_slot][drain_row].sequence = drain_tag.sequence &
           sram[read_slot][drain_row].epoch = drain_tag.epoch
           "drain read a row of another cluster";
    if drain_row = ROWS - 1 then
      drain_active := false;
      if REOPEN_AT_END then
        reopen[read_slot] := true;
      end;
    else
      drain_row := drain_row + 1;
    end;
  end;
  if !drain_active then
    undefine drain_slot;
    undefine drain_row;
    undefine drain_tag;
  end;

  -- count source: with the SRAM write, or at acceptance
  for s: slot_t do
    if COUNT_WITH_DATA then
      counted[s] := written[s];
    else
      counted[s] := false;
      if granted & next_write.accept then
        counted[s] := next_write.slot = s;
      end;
    end;
  end;

  -- slot table
  for s: slot_t do
    if reopen[s] then
      slot_gen[s] := !slot_gen[s];
      count[s] := 0;
      others_done[s] := false;
      clear_sram(s);
    elsif flushing then
      count[s] := 0;
    else
      next_count := count[s];
      if counted[s] then
        assert next_count < ROWS "write to a complete slot";
        next_count := next_count + 1;
      end;
      count[s] := next_count;
      if others then
        others_done[s] := true;
      end;
    end;
  end;

  -- flush from the memory-reset controller
  if flush_start then
    flushing := true;
  end;
  if flush_end then
    flushing := false;
    epoch := !epoch;
    drain_seq := 0;
    for s: slot_t do
      slot_gen[s] := false;
      count[s] := 0;
      others_done[s] := false;
      clear_sram(s);
    end;
  end;

  -- partitions: word handed over, next word, or desc_flush
  for c: channel_t do
    if flush_q then
      part[c].sequence := 0;
      part[c].word := 0;
      part[c].has_word := false;
      undefine part[c].tag;
      part[c].presented := false;
    elsif granted & grant = c then
      if part[c].word = WORDS - 1 then
        part[c].word := 0;
        part[c].sequence := (part[c].sequence + 1) % 4;
      else
        part[c].word := part[c].word + 1;
      end;
      part[c].has_word := false;
      undefine part[c].tag;
      part[c].presented := false;
    else
      part[c].presented := valid[c];
      if !part[c].has_word & arrive[c] then
        part[c].has_word := true;
        part[c].tag.sequence := part[c].sequence;
        part[c].tag.epoch := epoch;
      end;
    end;
  end;

  -- arbiter: registered grant, alternating when both wait
  if granted then
    last_grant := grant;
  end;
  for c: channel_t do
    ready_q[c] := valid[c] & (!valid[1 - c] | last_grant != c);
  end;

  -- outputs registered from this cycle's state
  write_reg := next_write;
  slot_open_q := !was_flushing;
  slot_gen_q := was_gen;
  flush_q := was_flushing;
end;
end;

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for c: channel_t do
    part[c].sequence := 0;
    part[c].word := 0;
    part[c].has_word := false;
    undefine part[c].tag;
    part[c].presented := false;
    ready_q[c] := false;
  end;
  slot_open_q := true;
  slot_gen_q[0] := false;
  slot_gen_q[1] := false;
  flush_q := false;
  last_grant := 1;
  write_reg.valid := false;
  undefine write_reg.accept;
  undefine write_reg.slot;
  undefine write_reg.row;
  undefine write_reg.tag;
  for s: slot_t do
    slot_gen[s] := false;
    count[s] := 0;
    others_done[s] := false;
  end;
  undefine sram;
  drain_active := false;
  undefine drain_slot;
  undefine drain_row;
  undefine drain_tag;
  drain_seq := 0;
  flushing := false;
  epoch := false;
  quiet := false;
end;

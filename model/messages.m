-- ============================================================================
-- messages.m : fetch path message model
-- ============================================================================

const
  CHANNELS        : 2;
  BURSTS          : 2;
  ENTRIES         : 2;
  ORDER_DEPTH     : 3;

  -- Rejected alternatives: setting one of these to false reproduces the
  -- failure that made the design choose it.
  TOP_FLUSH       : true;
  SWITCH_ALONE    : true;
  RESET_COVERS_ALL: true;

type
  channel_t : 0..CHANNELS-1;
  sequence_t: 0..3;
  slot_t    : 0..1;
  burst_t   : 0..BURSTS-1;
  count_t   : 0..ENTRIES+1;
  pending_t : 0..ORDER_DEPTH;

  tag_t : record
    sequence : sequence_t;
    epoch    : boolean;
  end;

  descriptor_t : record
    tag      : tag_t;
    sequence : sequence_t;
  end;

  burst_rec_t : record
    tag      : tag_t;
    sequence : sequence_t;
    burst    : burst_t;
  end;

  beat_rec_t : record
    tag      : tag_t;
    sequence : sequence_t;
    burst    : burst_t;
    second   : boolean;
  end;

  switch_t : enum { RUNNING, STOPPED, SWITCHING };

  channel_rec_t : record
    -- core side
    queue        : descriptor_t;
    queue_valid  : boolean;
    seq_count    : sequence_t;
    hold         : beat_rec_t;
    hold_valid   : boolean;
    word         : burst_rec_t;
    word_valid   : boolean;

    -- clock crossing, cleared on both sides by either reset
    beat         : beat_rec_t;
    beat_valid   : boolean;

    -- channel side and the controller's AXI slave
    walk         : descriptor_t;
    walk_valid   : boolean;
    walk_burst   : burst_t;
    bursts       : array [0..ENTRIES] of burst_rec_t;
    burst_count  : count_t;
    first_done   : boolean;
    offered      : boolean;
    in_reset     : boolean;
    ready        : boolean;
    switch_state : switch_t;
  end;

var
  channel     : array [channel_t] of channel_rec_t;

  -- selector
  epoch       : boolean;
  pending     : pending_t;

  -- tile buffer
  row_owner   : array [slot_t] of array [channel_t] of array [burst_t] of tag_t;
  slot_gen    : array [slot_t] of boolean;
  drain_seq   : sequence_t;
  drain_active: boolean;
  drain_slot  : slot_t;

  -- memory reset and its flush
  mem_reset   : boolean;
  top_reset   : boolean;
  flushing    : boolean;
  quiet       : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function tracker_used(i: channel_t): count_t;
begin
  if channel[i].first_done then
    return channel[i].burst_count - 1;
  end;
  return channel[i].burst_count;
end;

function seq_slot(q: sequence_t): slot_t;
begin
  return q % 2;
end;

function seq_gen(q: sequence_t): boolean;
begin
  return q >= 2;
end;

function slot_complete(s: slot_t): boolean;
begin
  for i: channel_t do
    for b: burst_t do
      if isundefined(row_owner[s][i][b].sequence) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure clear_slot(s: slot_t);
begin
  for i: channel_t do
    for b: burst_t do
      undefine row_owner[s][i][b];
    end;
  end;
end;

procedure clear_core_side(i: channel_t);
begin
  undefine channel[i].queue;
  channel[i].queue_valid := false;
  channel[i].seq_count := 0;
  undefine channel[i].hold;
  channel[i].hold_valid := false;
  undefine channel[i].word;
  channel[i].word_valid := false;
end;

procedure clear_channel_side(i: channel_t);
begin
  undefine channel[i].beat;
  channel[i].beat_valid := false;
  undefine channel[i].walk;
  channel[i].walk_valid := false;
  undefine channel[i].walk_burst;
  undefine channel[i].bursts;
  channel[i].burst_count := 0;
  channel[i].first_done := false;
  channel[i].offered := false;
  channel[i].switch_state := RUNNING;
end;

procedure restart_tiles();
begin
  clear_slot(0);
  clear_slot(1);
  slot_gen[0] := false;
  slot_gen[1] := false;
  drain_seq := 0;
  pending := 0;
  epoch := !epoch;
end;

-- ----------------------------------------------------------------------------
-- Selector broadcast
-- ----------------------------------------------------------------------------

rule "broadcast descriptor"
  !flushing &
  pending < ORDER_DEPTH &
  forall i: channel_t do !channel[i].queue_valid end
==>
begin
  for i: channel_t do
    channel[i].queue.tag.sequence := (drain_seq + pending) % 4;
    channel[i].queue.tag.epoch := epoch;
    channel[i].queue.sequence := channel[i].seq_count;
    channel[i].queue_valid := true;
    channel[i].seq_count := (channel[i].seq_count + 1) % 4;
  end;
  pending := pending + 1;
end;

-- ----------------------------------------------------------------------------
-- Fetch channels
-- ----------------------------------------------------------------------------

ruleset i: channel_t do

  rule "descriptor crosses to walker"
    channel[i].queue_valid & !channel[i].walk_valid & !channel[i].in_reset
  ==>
  begin
    channel[i].walk := channel[i].queue;
    channel[i].walk_valid := true;
    channel[i].walk_burst := 0;
    undefine channel[i].queue;
    channel[i].queue_valid := false;
  end;

  -- ARREADY is held low by the controller while it switches rate
  rule "AR handshake"
    channel[i].walk_valid & !channel[i].in_reset &
    tracker_used(i) < ENTRIES & channel[i].switch_state = RUNNING
  ==>
  var n: count_t;
  begin
    n := channel[i].burst_count;
    channel[i].bursts[n].tag := channel[i].walk.tag;
    channel[i].bursts[n].sequence := channel[i].walk.sequence;
    channel[i].bursts[n].burst := channel[i].walk_burst;
    channel[i].burst_count := n + 1;
    if channel[i].walk_burst = BURSTS - 1 then
      undefine channel[i].walk;
      channel[i].walk_valid := false;
      undefine channel[i].walk_burst;
    else
      channel[i].walk_burst := channel[i].walk_burst + 1;
    end;
  end;

  rule "controller offers R beat"
    channel[i].burst_count > 0 & !channel[i].offered &
    !channel[i].in_reset & channel[i].switch_state = RUNNING
  ==>
  begin
    channel[i].offered := true;
  end;

  rule "R handshake"
    channel[i].offered & !channel[i].beat_valid & !channel[i].in_reset
  ==>
  begin
    channel[i].beat.tag := channel[i].bursts[0].tag;
    channel[i].beat.sequence := channel[i].bursts[0].sequence;
    channel[i].beat.burst := channel[i].bursts[0].burst;
    channel[i].beat.second := channel[i].first_done;
    channel[i].beat_valid := true;
    channel[i].offered := false;
    if channel[i].first_done then
      for k: 0..ENTRIES-1 do
        if k + 1 < channel[i].burst_count then
          channel[i].bursts[k] := channel[i].bursts[k + 1];
        end;
      end;
      undefine channel[i].bursts[channel[i].burst_count - 1];
      channel[i].burst_count := channel[i].burst_count - 1;
      channel[i].first_done := false;
    else
      channel[i].first_done := true;
    end;
  end;

  -- desc_flush holds the packer empty, so beats reaching it are discarded
  rule "packer takes beat"
    channel[i].beat_valid &
    (flushing |
     (!channel[i].beat.second & !channel[i].hold_valid) |
     (channel[i].beat.second & !channel[i].word_valid))
  ==>
  begin
    if flushing then
    elsif !channel[i].beat.second then
      channel[i].hold := channel[i].beat;
      channel[i].hold_valid := true;
    else
      assert channel[i].hold_valid "second beat without a first";
      assert channel[i].hold.tag = channel[i].beat.tag &
             channel[i].hold.sequence = channel[i].beat.sequence &
             channel[i].hold.burst = channel[i].beat.burst
             "beats of two bursts packed into one word";
      channel[i].word.tag := channel[i].beat.tag;
      channel[i].word.sequence := channel[i].beat.sequence;
      channel[i].word.burst := channel[i].beat.burst;
      channel[i].word_valid := true;
      undefine channel[i].hold;
      channel[i].hold_valid := false;
    end;
    undefine channel[i].beat;
    channel[i].beat_valid := false;
  end;

  rule "tile word written"
    channel[i].word_valid & !flushing &
    slot_gen[seq_slot(channel[i].word.sequence)] = seq_gen(channel[i].word.sequence)
  ==>
  var s: slot_t;
      b: burst_t;
      q: sequence_t;
  begin
    q := channel[i].word.sequence;
    s := seq_slot(q);
    b := channel[i].word.burst;
    assert isundefined(row_owner[s][i][b].sequence) "tile row written twice";
    assert channel[i].word.tag.sequence = q &
           channel[i].word.tag.epoch = epoch
           "word of another cluster written into the slot";
    assert !(drain_active & drain_slot = s) "write into a draining slot";
    row_owner[s][i][b] := channel[i].word.tag;
    undefine channel[i].word;
    channel[i].word_valid := false;
  end;

  -- controller rate switch
  rule "controller starts rate switch"
    !quiet & !channel[i].in_reset & channel[i].switch_state = RUNNING
  ==>
  begin
    channel[i].switch_state := STOPPED;
  end;

  rule "controller switches clock"
    channel[i].switch_state = STOPPED & !channel[i].offered &
    (SWITCH_ALONE |
     forall j: channel_t do
       channel[j].switch_state != RUNNING & !channel[j].offered
     end)
  ==>
  begin
    channel[i].switch_state := SWITCHING;
  end;

  rule "controller resumes"
    channel[i].switch_state = SWITCHING
  ==>
  begin
    channel[i].switch_state := RUNNING;
  end;

  rule "channel side enters memory reset"
    mem_reset & !channel[i].in_reset
  ==>
  begin
    channel[i].in_reset := true;
    channel[i].ready := false;
    clear_channel_side(i);
    if !TOP_FLUSH then
      clear_core_side(i);
    end;
  end;

  rule "channel side leaves memory reset"
    !mem_reset & channel[i].in_reset
  ==>
  begin
    channel[i].in_reset := false;
    channel[i].ready := true;
  end;

end;

-- ----------------------------------------------------------------------------
-- Tile buffer drain
-- ----------------------------------------------------------------------------

rule "drain starts"
  !drain_active & !flushing & pending > 0 &
  slot_gen[seq_slot(drain_seq)] = seq_gen(drain_seq) &
  slot_complete(seq_slot(drain_seq))
==>
var s: slot_t;
begin
  s := seq_slot(drain_seq);
  for i: channel_t do
    for b: burst_t do
      assert row_owner[s][i][b].sequence = drain_seq &
             row_owner[s][i][b].epoch = epoch
             "tile out of order or mixed";
    end;
  end;
  drain_active := true;
  drain_slot := s;
  drain_seq := (drain_seq + 1) % 4;
  pending := pending - 1;
end;

rule "drain finishes"
  drain_active
==>
begin
  clear_slot(drain_slot);
  slot_gen[drain_slot] := !slot_gen[drain_slot];
  drain_active := false;
  undefine drain_slot;
end;

-- ----------------------------------------------------------------------------
-- Memory reset and the flush at the top
-- ----------------------------------------------------------------------------

rule "mem_rst_n asserted"
  !quiet & !mem_reset
==>
begin
  mem_reset := true;
end;

-- The minimum length makes every channel and the top see each assertion.
rule "mem_rst_n released"
  mem_reset & top_reset &
  (!RESET_COVERS_ALL | forall i: channel_t do channel[i].in_reset end)
==>
begin
  mem_reset := false;
end;

rule "top sees memory reset"
  mem_reset & !top_reset & (TOP_FLUSH | !drain_active)
==>
begin
  top_reset := true;
  if TOP_FLUSH then
    flushing := true;
    for i: channel_t do
      clear_core_side(i);
    end;
    for s: slot_t do
      if !(drain_active & drain_slot = s) then
        clear_slot(s);
      end;
    end;
  else
    restart_tiles();
  end;
end;

rule "top sees memory reset released"
  !mem_reset & top_reset
==>
begin
  top_reset := false;
end;

rule "flush ends"
  flushing & !top_reset & !drain_active &
  forall i: channel_t do channel[i].ready end
==>
begin
  flushing := false;
  restart_tiles();
end;

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------

startstate
begin
  for i: channel_t do
    clear_core_side(i);
    clear_channel_side(i);
    channel[i].in_reset := false;
    channel[i].ready := true;
  end;
  undefine row_owner;
  epoch := false;
  pending := 0;
  slot_gen[0] := false;
  slot_gen[1] := false;
  drain_seq := 0;
  drain_active := false;
  undefine drain_slot;
  mem_reset := false;
  top_reset := false;
  flushing := false;
  quiet := false;
end;

invariant "channels agree on the cluster sequence"
  flushing |
  forall i: channel_t do
    forall j: channel_t do
      channel[i].in_reset | channel[j].in_reset |
      channel[i].seq_count = channel[j].seq_count
    end
  end;

invariant "tracker within its entries"
  forall i: channel_t do tracker_used(i) <= ENTRIES end;

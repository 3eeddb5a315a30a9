-- Etrog-RRB arbiter, ring and replay pipeline

const
  RING_FRAMES : 2;
  BUFFER_BEATS : 5;
  STALE : RING_FRAMES;
  -- cycles until the last granted beat leaves the pins (3 beats + 5)
  TAIL_MAX : 8;
  PACE_TAIL : 6;

  -- Rules under test. The make target model-bad flips one of them and
  -- expects the check to fail.
  RULE_R2_NEXT : true;
  RULE_R3_EXCLUDE : true;
  RULE_R3_WAIT : true;
  RULE_R4_IDLE : true;
  RULE_TIMEOUT_EXCLUDES : true;
  RULE_PRIORITY_OVERRIDES : true;
  RULE_EXCLUDE_BUSY : true;

type
  Port : scalarset(2);
  Offset : 0..RING_FRAMES-1;
  Count : 0..RING_FRAMES;

  -- A sequence number is kept as its offset from the port's oldest frame.
  -- STALE marks one that a release has already passed.
  Rel : 0..RING_FRAMES;
  Beats : 2..3;
  BeatIndex : 0..2;
  Credit : 0..BUFFER_BEATS;
  Tail : 0..TAIL_MAX;

  WordKind : enum { NO_WORD, CREDIT, LINK_INIT, ACK, NAK, TIMEOUT };
  AckWord : record
    kind : WordKind;
    port : Port;
    rel : Rel;
    credit : Credit;
  end;

  RequestKind : enum { NO_REQUEST, ACK_REQUEST, NAK_REQUEST, OLDEST_REQUEST };
  Request : record
    kind : RequestKind;
    rel : Rel;
  end;

  Grant : record
    valid : boolean;
    port : Port;
    beats : Beats;
  end;

  WriteKind : enum { NO_WRITE, COMPLETE_2, COMPLETE_3, WBUF_FILLS };

  Partition : record
    -- descriptor table, offsets from the oldest unacknowledged frame
    stored : Count;
    beats : array [Offset] of Beats;
    granted : Count;

    -- grant register and ring reads
    grant_q : boolean;
    reading : boolean;
    read_beat : BeatIndex;
    read_beats : Beats;

    -- replay
    rp_q : Request;
    rewind_wait : boolean;
    ignoring : boolean;

    -- outputs to the arbiter, registered
    ar_frames : Count;
    ar_beats : Beats;
    ar_beats_next : Beats;

    -- write buffer holds more than one waiting entry
    wbuf_full : boolean;

    -- offset of the frame the link must carry next for this port
    next_send : Count;
  end;

var
  -- top
  lk_init : boolean;
  credit : Credit;
  ak_q : AckWord;
  rp : array [Port] of Request;
  window_3 : array [Port] of boolean;
  priority : array [Port] of boolean;
  grant : Grant;
  grant_2 : Grant;
  tail : Tail;
  last_port : Port;

  -- owner of the ring reads as the top booked them
  booked_port : Port;
  booked_left : 0..3;

  part : array [Port] of Partition;

  -- beats sent and not yet returned as credit
  owed : Credit;

function reads_now(p : Port) : boolean;
begin
  return part[p].grant_q | part[p].reading;
end;

-- Shift a relative sequence number after n frames are released.
function shifted(rel : Rel; n : Count) : Rel;
begin
  if rel = STALE | rel < n then
    return STALE;
  else
    return rel - n;
  endif;
end;

procedure release(p : Port; n : Count);
begin
  assert part[p].next_send >= n "frame released before it was sent";
  for i := 0 to RING_FRAMES-1 do
    if i + n < part[p].stored then
      part[p].beats[i] := part[p].beats[i + n];
    else
      undefine part[p].beats[i];
    endif;
  endfor;
  part[p].stored := part[p].stored - n;
  part[p].granted := part[p].granted - n;
  part[p].next_send := part[p].next_send - n;

  -- renumber the words still on their way
  if (ak_q.kind = ACK | ak_q.kind = NAK) & ak_q.port = p then
    ak_q.rel := shifted(ak_q.rel, n);
  endif;
  if rp[p].kind = ACK_REQUEST | rp[p].kind = NAK_REQUEST then
    rp[p].rel := shifted(rp[p].rel, n);
  endif;
end;

function rewinds(kind : WordKind) : boolean;
begin
  return kind = NAK | (kind = TIMEOUT & RULE_TIMEOUT_EXCLUDES);
end;

function request_rewinds(kind : RequestKind) : boolean;
begin
  return kind = NAK_REQUEST | (kind = OLDEST_REQUEST & RULE_TIMEOUT_EXCLUDES);
end;

-- Requests still on their way to the partitions after this cycle. The
-- model lets two meet, not three.
function requests_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if ak_q.kind = ACK | ak_q.kind = NAK | ak_q.kind = TIMEOUT then
    n := n + 1;
  endif;
  for p : Port do
    if rp[p].kind != NO_REQUEST then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Words without a sequence number carry rel 0. Their port is left free,
-- because the ports are symmetric.
function word_allowed(word : WordKind; port : Port; rel : Rel) : boolean;
begin
  switch word
  case NO_WORD:
    return rel = 0;
  case CREDIT:
    return owed > 0 & rel = 0;
  case LINK_INIT:
    return lk_init & rel = 0;
  case ACK:
    -- acknowledge everything granted so far
    return !lk_init & rel + 1 = part[port].granted & requests_in_flight() < 2;
  case NAK:
    -- a timeout stands for a NAK of the oldest frame
    return !lk_init & rel >= 1 & rel < part[port].granted & requests_in_flight() < 2;
  case TIMEOUT:
    return part[port].granted > 0 & rel = 0 & requests_in_flight() < 2;
  endswitch;
  return false;
end;

function write_allowed(write : WriteKind; port : Port) : boolean;
begin
  switch write
  case NO_WRITE:
    return true;
  case COMPLETE_2, COMPLETE_3:
    return part[port].stored < RING_FRAMES & !reads_now(port);
  case WBUF_FILLS:
    return reads_now(port) & !part[port].wbuf_full;
  endswitch;
  return false;
end;

startstate "reset released"
begin
  lk_init := true;
  credit := 0;
  undefine ak_q;
  ak_q.kind := NO_WORD;
  for p : Port do
    undefine rp[p];
    rp[p].kind := NO_REQUEST;
    window_3[p] := false;
    priority[p] := false;

    undefine part[p];
    part[p].stored := 0;
    part[p].granted := 0;
    part[p].grant_q := false;
    part[p].reading := false;
    part[p].rp_q.kind := NO_REQUEST;
    part[p].rewind_wait := false;
    part[p].ignoring := false;
    part[p].ar_frames := 0;
    part[p].wbuf_full := false;
    part[p].next_send := 0;
  endfor;
  undefine grant;
  grant.valid := false;
  undefine grant_2;
  grant_2.valid := false;
  tail := 0;
  for p : Port do
    last_port := p;
  endfor;
  undefine booked_port;
  booked_left := 0;
  owed := 0;
end;

procedure clock(word : WordKind; word_port : Port; word_rel : Rel;
                write : WriteKind; write_port : Port);
var
  window : array [Port] of boolean;
  other_window : array [Port] of boolean;
  idle : boolean;
  eligible : array [Port] of boolean;
  size : array [Port] of Beats;
  excluded : array [Port] of boolean;
  decide : boolean;
  chosen : Port;
  found : boolean;
  owner_port : Port;
  owner_left : 0..3;
  owner_first : boolean;
  first : boolean;
  last : boolean;
  request : Request;
  target : Rel;
  returned : Credit;
  new_grant : Grant;
  new_rp : array [Port] of Request;
  new_window_3 : array [Port] of boolean;
  frames : Count;
  released : array [Port] of Count;
  rewound : array [Port] of boolean;
begin
  ------------------------------------------------------------------
  -- Arbiter decision, from the registers of the last cycle
  ------------------------------------------------------------------

  -- find the rewind windows (cycles 1 to 3 after the NAK is sampled)
  for p : Port do
    window[p] := (rewinds(ak_q.kind) & ak_q.port = p)
                 | request_rewinds(rp[p].kind) | window_3[p];
  endfor;
  for p : Port do
    other_window[p] := false;
    for q : Port do
      if q != p then
        other_window[p] := other_window[p] | window[q];
      endif;
    endfor;
  endfor;
  idle := tail = 0;
  cover "rewind window opens on an idle arbiter" idle & !lk_init & rewinds(ak_q.kind);

  -- size each port's next frame; a grant two cycles old is not yet shown
  for p : Port do
    eligible[p] := false;
    if grant_2.valid & grant_2.port = p then
      if RULE_R2_NEXT then
        if part[p].ar_frames >= 2 then
          size[p] := part[p].ar_beats_next;
          eligible[p] := credit >= size[p];
        endif;
      elsif part[p].ar_frames >= 1 then
        size[p] := part[p].ar_beats;
        eligible[p] := credit >= size[p];
      endif;
    elsif part[p].ar_frames >= 1 then
      size[p] := part[p].ar_beats;
      eligible[p] := credit >= size[p];
    endif;
  endfor;

  -- exclude ports in a rewind window, and every port on an idle link
  for p : Port do
    excluded[p] := (RULE_R3_EXCLUDE & window[p])
      | (RULE_R4_IDLE & other_window[p] & (idle | RULE_EXCLUDE_BUSY)
         & !(RULE_PRIORITY_OVERRIDES & priority[p]));
  endfor;

  -- serve a rewound port first, then round robin
  decide := !lk_init & tail <= PACE_TAIL;
  found := false;
  if decide then
    for p : Port do
      if RULE_R4_IDLE & priority[p] & eligible[p] & !excluded[p] & !found then
        chosen := p;
        found := true;
        cover "rewound port served first" true;
      endif;
    endfor;
    if !found then
      for p : Port do
        if p != last_port & eligible[p] & !excluded[p] & !found then
          chosen := p;
          found := true;
        endif;
      endfor;
      for p : Port do
        if p = last_port & eligible[p] & !excluded[p] & !found then
          chosen := p;
          found := true;
        endif;
      endfor;
    endif;
  endif;

  -- check the replay ordering
  for p : Port do
    if window[p] & found then
      assert chosen = p | priority[chosen] "another port granted inside a rewind window";
    endif;
    if priority[p] & !window[p] & decide & eligible[p] then
      assert found & chosen = p "rewound port not served first";
    endif;
  endfor;

  if found then
    cover "back-to-back grants of one port" grant_2.valid & grant_2.port = chosen;
    undefine new_grant;
    new_grant.valid := true;
    new_grant.port := chosen;
    new_grant.beats := size[chosen];
  else
    undefine new_grant;
    new_grant.valid := false;
  endif;

  ------------------------------------------------------------------
  -- Owner of this cycle's ring read, as booked by the top
  ------------------------------------------------------------------

  if grant_2.valid then
    assert booked_left = 0 "grants overlap on the link";
    owner_port := grant_2.port;
    owner_left := grant_2.beats;
    owner_first := true;
  else
    if booked_left > 0 then
      owner_port := booked_port;
    else
      undefine owner_port;
    endif;
    owner_left := booked_left;
    owner_first := false;
  endif;

  ------------------------------------------------------------------
  -- Partitions
  ------------------------------------------------------------------

  for p : Port do
    released[p] := 0;
    rewound[p] := false;
    alias pt : part[p] do

    -- read the ring
    first := false;
    last := false;
    if pt.grant_q then
      assert !pt.reading "grant while a frame is still being read";
      assert !pt.rewind_wait "grant while a rewind waits";
      assert pt.granted < pt.stored "grant without a completed frame";
      assert pt.granted = pt.next_send "frame sent out of order";
      first := true;
      pt.read_beats := pt.beats[pt.granted];
      pt.read_beat := 1;
      pt.reading := true;
      pt.granted := pt.granted + 1;
      pt.next_send := pt.granted;
      pt.ignoring := false;
    elsif pt.reading then
      last := pt.read_beat = pt.read_beats - 1;
      if last then
        pt.reading := false;
        undefine pt.read_beat;
        undefine pt.read_beats;
      else
        pt.read_beat := pt.read_beat + 1;
      endif;
    endif;

    if first | pt.reading | last then
      assert owner_left > 0 & owner_port = p "ring read outside the booked beats";
      assert first = owner_first "header read in the middle of a booked frame";
      assert last = (owner_left = 1) "frame cut short or sent too long";
      owed := owed + 1;
    else
      assert !(owner_left > 0 & owner_port = p) "booked beat without a ring read";
    endif;

    -- finish a waiting rewind once the last granted beat is read
    if pt.rewind_wait & !pt.reading then
      pt.rewind_wait := false;
      pt.granted := 0;
      cover "rewind waited for a read" true;
    endif;

    -- act on the replay request registered last cycle
    request := pt.rp_q;
    cover "request ignored during a rewind" pt.ignoring & request.kind != NO_REQUEST;
    switch request.kind
    case ACK_REQUEST:
      if !pt.ignoring & request.rel != STALE & request.rel < pt.granted then
        cover "ACK releases the frame being read" pt.reading & request.rel + 1 = pt.granted;
        release(p, request.rel + 1);
        released[p] := request.rel + 1;
      endif;

    case NAK_REQUEST, OLDEST_REQUEST:
      if request.kind = OLDEST_REQUEST then
        target := 0;
      else
        target := request.rel;
      endif;
      if !pt.ignoring & target != STALE & target < pt.granted then
        cover "timeout rewinds a port" request.kind = OLDEST_REQUEST;
        release(p, target);
        released[p] := target;
        rewound[p] := true;
        pt.ignoring := true;
        pt.next_send := 0;
        if RULE_R3_WAIT & pt.reading then
          pt.rewind_wait := true;
        else
          pt.granted := 0;
        endif;
      endif;

    else
    endswitch;

    -- Drain the write buffer in a cycle without a read. One cycle stands
    -- for the few it takes, so the buffer holds ar_frames low only briefly.
    if !(first | pt.reading | last) then
      pt.wbuf_full := false;
    endif;

    -- write side
    if write != NO_WRITE & write_port = p then
      switch write
      case COMPLETE_2:
        pt.beats[pt.stored] := 2;
        pt.stored := pt.stored + 1;
      case COMPLETE_3:
        pt.beats[pt.stored] := 3;
        pt.stored := pt.stored + 1;
      case WBUF_FILLS:
        pt.wbuf_full := true;
      else
      endswitch;
    endif;

    -- register the arbiter outputs; a rewound port shows its frames until
    -- the regrant, whatever its write buffer holds
    cover "rewound port shows frames past a full write buffer" pt.wbuf_full & pt.ignoring & !pt.rewind_wait & pt.stored > pt.granted;
    if pt.rewind_wait | pt.wbuf_full & !pt.ignoring then
      cover "write buffer withholds ar_frames" pt.wbuf_full & pt.stored > pt.granted;
      frames := 0;
    else
      frames := pt.stored - pt.granted;
    endif;
    pt.ar_frames := frames;
    if frames >= 1 then
      pt.ar_beats := pt.beats[pt.granted];
    else
      undefine pt.ar_beats;
    endif;
    if frames >= 2 then
      pt.ar_beats_next := pt.beats[pt.granted + 1];
    else
      undefine pt.ar_beats_next;
    endif;

    -- register the grant and the replay request from the top
    pt.grant_q := grant.valid & grant.port = p;
    pt.rp_q := rp[p];

    endalias;
  endfor;

  ------------------------------------------------------------------
  -- Top registers
  ------------------------------------------------------------------

  -- acknowledge decode: credit, link init and replay requests
  returned := 0;
  for p : Port do
    undefine new_rp[p];
    new_rp[p].kind := NO_REQUEST;
    new_window_3[p] := request_rewinds(rp[p].kind);
  endfor;
  switch ak_q.kind
  case CREDIT:
    returned := ak_q.credit;
  case LINK_INIT:
    if lk_init then
      lk_init := false;
      credit := BUFFER_BEATS;
    endif;
  case ACK:
    new_rp[ak_q.port].kind := ACK_REQUEST;
    new_rp[ak_q.port].rel := ak_q.rel;
  case NAK:
    new_rp[ak_q.port].kind := NAK_REQUEST;
    new_rp[ak_q.port].rel := ak_q.rel;
  case TIMEOUT:
    new_rp[ak_q.port].kind := OLDEST_REQUEST;
  else
  endswitch;

  -- credit: grant takes, returned credit adds, both in one cycle
  if found then
    cover "credit returned in the cycle of a grant" returned > 0;
    credit := credit - size[chosen] + returned;
    tail := size[chosen] + 5;
    last_port := chosen;
  else
    credit := credit + returned;
    if tail > 0 then
      tail := tail - 1;
    endif;
  endif;

  -- Only pacing reads the tail once every rewind excludes all ports, so
  -- fold the cycles that no longer differ.
  if RULE_EXCLUDE_BUSY & tail <= PACE_TAIL then
    tail := 0;
  endif;

  -- Give the next decision to a port only if its rewind took effect, so an
  -- ignored NAK leaves the round-robin order alone.
  for p : Port do
    priority[p] := window_3[p] & rewound[p];
    window_3[p] := new_window_3[p];
    rp[p] := new_rp[p];
  endfor;

  grant_2 := grant;
  grant := new_grant;

  if owner_left > 1 then
    booked_port := owner_port;
    booked_left := owner_left - 1;
  else
    undefine booked_port;
    booked_left := 0;
  endif;

  -- sample the next acknowledge word
  undefine ak_q;
  ak_q.kind := word;
  switch word
  case CREDIT:
    ak_q.credit := owed;
    owed := 0;
  case ACK, NAK:
    ak_q.port := word_port;
    ak_q.rel := shifted(word_rel, released[word_port]);
  case TIMEOUT:
    ak_q.port := word_port;
  else
  endswitch;
end;

-- One event from outside a cycle: an acknowledge word or a write-side event.
ruleset word : WordKind; port : Port; rel : Rel do
  rule "clock, acknowledge word"
    word_allowed(word, port, rel)
  ==>
  begin
    clock(word, port, rel, NO_WRITE, port);
  end;
end;

ruleset write : WriteKind; port : Port do
  rule "clock, write event"
    write != NO_WRITE & write_allowed(write, port)
  ==>
  begin
    clock(NO_WORD, port, 0, write, port);
  end;
end;

-- Properties

invariant "credits conserved"
  lk_init
  | credit + owed + booked_left
    + (grant.valid ? grant.beats : 0)
    + (grant_2.valid ? grant_2.beats : 0)
    + (ak_q.kind = CREDIT ? ak_q.credit : 0)
    = BUFFER_BEATS;

invariant "a waiting rewind has a read to finish"
  forall p : Port do part[p].rewind_wait -> part[p].reading end;

invariant "ignored words end at a grant"
  forall p : Port do
    part[p].ignoring -> (part[p].rewind_wait | part[p].granted < part[p].stored)
  end;

liveness "every frame released"
  !lk_init & forall p : Port do part[p].stored = 0 end;

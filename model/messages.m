-- Etrog-RRB link message protocol

const
  SEQ_SPAN : 8;
  RING_FRAMES : 3;
  BUFFER_BEATS : 5;
  LINK_DEPTH : 6;
  ACK_DEPTH : 3;

  -- Rules under test. The make target model-bad flips one of them and
  -- expects the check to fail.
  RULE_TIMEOUT : true;
  RULE_INIT_ROUND_TRIP : true;

type
  Port : scalarset(2);
  Seq : 0..SEQ_SPAN-1;
  Slot : 0..RING_FRAMES-1;
  Count : 0..RING_FRAMES;
  Beats : 2..3;
  CreditCount : 0..2*BUFFER_BEATS;

  LinkKind : enum { FRAME, INIT_HIGH, INIT_LOW };
  LinkMessage : record
    kind : LinkKind;
    port : Port;
    seq : Seq;
    beats : Beats;
  end;

  AckKind : enum { CREDIT, ACK, NAK, LINK_INIT };
  AckWord : record
    kind : AckKind;
    port : Port;
    seq : Seq;
    credit : CreditCount;
  end;

  -- what a link error leaves of a frame at the controller
  Delivery : enum { INTACT, PAYLOAD_ERROR, HEADER_ERROR, PORT_ERROR_MATCH, PORT_ERROR_OTHER };

  RingState : record
    oldest : Seq;
    stored : Count;
    granted : Count;
    -- frames from the oldest that the controller has taken, a check only
    accepted : Count;
    beats : array [Slot] of Beats;
  end;

var
  -- bridge
  in_reset : boolean;
  lk_init : boolean;
  credit : CreditCount;
  ring : array [Port] of RingState;

  -- channels
  link : array [0..LINK_DEPTH-1] of LinkMessage;
  link_count : 0..LINK_DEPTH;
  ack : array [0..ACK_DEPTH-1] of AckWord;
  ack_count : 0..ACK_DEPTH;

  -- controller
  ctl_init : boolean;
  ctl_expect : array [Port] of Seq;
  ctl_owed : CreditCount;

  -- resets stop for good once this is set, so that liveness cannot lean on them
  resets_stopped : boolean;

-- sequence distance b - a
function seq_distance(a : Seq; b : Seq) : Seq;
begin
  return (b + SEQ_SPAN - a) % SEQ_SPAN;
end;

function seq_add(a : Seq; n : 0..SEQ_SPAN) : Seq;
begin
  return (a + n) % SEQ_SPAN;
end;

-- queue helpers
procedure link_push(kind : LinkKind);
begin
  assert link_count < LINK_DEPTH "link queue bound of the model reached";
  undefine link[link_count];
  link[link_count].kind := kind;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i := 0 to LINK_DEPTH-2 do
    link[i] := link[i+1];
  endfor;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

procedure ack_push(kind : AckKind; amount : CreditCount);
begin
  assert ack_count < ACK_DEPTH "acknowledge queue bound of the model reached";
  undefine ack[ack_count];
  ack[ack_count].kind := kind;
  ack[ack_count].credit := amount;
  ack_count := ack_count + 1;
end;

procedure ack_push_sequence(kind : AckKind; port : Port; seq : Seq);
begin
  ack_push(kind, ctl_owed);
  ack[ack_count-1].port := port;
  ack[ack_count-1].seq := seq;
  ctl_owed := 0;
end;

procedure ack_pop();
begin
  for i := 0 to ACK_DEPTH-2 do
    ack[i] := ack[i+1];
  endfor;
  undefine ack[ACK_DEPTH-1];
  ack_count := ack_count - 1;
end;

-- frames sent since the last core reset and not yet taken by the controller
function link_beats_current() : 0..LINK_DEPTH*3;
var total : 0..LINK_DEPTH*3;
begin
  total := 0;
  for i := 0 to LINK_DEPTH-1 do
    if i < link_count then
      if link[i].kind = FRAME then
        total := total + link[i].beats;
      elsif link[i].kind = INIT_HIGH then
        total := 0;
      endif;
    endif;
  endfor;
  return total;
end;

function link_holds(kind : LinkKind) : boolean;
begin
  for i := 0 to LINK_DEPTH-1 do
    if i < link_count then
      if link[i].kind = kind then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function ack_holds(kind : AckKind) : boolean;
begin
  for i := 0 to ACK_DEPTH-1 do
    if i < ack_count then
      if ack[i].kind = kind then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function ack_credit() : 0..ACK_DEPTH*2*BUFFER_BEATS;
var total : 0..ACK_DEPTH*2*BUFFER_BEATS;
begin
  total := 0;
  for i := 0 to ACK_DEPTH-1 do
    if i < ack_count then
      total := total + ack[i].credit;
    endif;
  endfor;
  return total;
end;

-- release frames from the oldest end of a ring
procedure release(p : Port; n : Count);
begin
  assert ring[p].accepted >= n "frame released before the controller accepted it";
  for i := 0 to RING_FRAMES-1 do
    if i + n < ring[p].stored then
      ring[p].beats[i] := ring[p].beats[i + n];
    else
      undefine ring[p].beats[i];
    endif;
  endfor;
  ring[p].oldest := seq_add(ring[p].oldest, n);
  ring[p].stored := ring[p].stored - n;
  ring[p].granted := ring[p].granted - n;
  ring[p].accepted := ring[p].accepted - n;
end;

procedure clear_rings();
begin
  for p : Port do
    ring[p].oldest := 0;
    ring[p].stored := 0;
    ring[p].granted := 0;
    ring[p].accepted := 0;
    undefine ring[p].beats;
  endfor;
end;

-- Number each port from its oldest frame. Every sequence number of a port
-- moves by the same amount, so the relations between them are kept.
procedure normalize();
var shift : Seq;
begin
  for p : Port do
    shift := ring[p].oldest;
    if shift != 0 then
      ring[p].oldest := 0;
      ctl_expect[p] := seq_distance(shift, ctl_expect[p]);
      for i := 0 to LINK_DEPTH-1 do
        if i < link_count then
          if link[i].kind = FRAME then
            if link[i].port = p then
              link[i].seq := seq_distance(shift, link[i].seq);
            endif;
          endif;
        endif;
      endfor;
      for i := 0 to ACK_DEPTH-1 do
        if i < ack_count then
          if ack[i].kind = ACK | ack[i].kind = NAK then
            if ack[i].port = p then
              ack[i].seq := seq_distance(shift, ack[i].seq);
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

startstate "power-up"
begin
  in_reset := false;
  lk_init := true;
  credit := 0;
  clear_rings();
  undefine link;
  link_count := 0;
  undefine ack;
  ack_count := 0;
  ctl_init := true;
  for p : Port do
    ctl_expect[p] := 0;
  endfor;
  ctl_owed := 0;
  resets_stopped := false;
end;

-- Bridge

ruleset p : Port; beats : Beats do
  rule "complete a frame"
    !in_reset & ring[p].stored < RING_FRAMES
  ==>
  begin
    ring[p].beats[ring[p].stored] := beats;
    ring[p].stored := ring[p].stored + 1;
  end;
end;

ruleset p : Port do
  rule "grant and send a frame"
    !in_reset & !lk_init
    & ring[p].granted < ring[p].stored
    & credit >= ring[p].beats[ring[p].granted]
    & link_count < LINK_DEPTH
  ==>
  var slot : Slot;
  begin
    slot := ring[p].granted;
    link_push(FRAME);
    link[link_count-1].port := p;
    link[link_count-1].seq := seq_add(ring[p].oldest, slot);
    link[link_count-1].beats := ring[p].beats[slot];
    credit := credit - ring[p].beats[slot];
    ring[p].granted := ring[p].granted + 1;
    assert link_beats_current() <= BUFFER_BEATS "frame sent beyond the controller's buffer";
  end;
end;

ruleset p : Port do
  rule "acknowledge timeout"
    RULE_TIMEOUT & !in_reset & ring[p].granted > 0
  ==>
  begin
    -- same as a NAK of the oldest unacknowledged frame
    cover "timeout rewinds a port" true;
    ring[p].granted := 0;
  end;
end;

rule "core reset asserted"
  !in_reset & !resets_stopped & (lk_init | link_count < LINK_DEPTH)
==>
begin
  in_reset := true;
  if !lk_init then
    link_push(INIT_HIGH);
  endif;
  lk_init := true;
  credit := 0;
  clear_rings();
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

rule "stop resets"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

rule "bridge takes an acknowledge word"
  ack_count > 0
==>
var word : AckWord;
    distance : Seq;
begin
  word := ack[0];
  ack_pop();

  -- drop words that arrive during reset
  if in_reset then
    cover "link-init word lost in reset" word.kind = LINK_INIT;

  elsif word.kind = LINK_INIT then
    if lk_init then
      credit := BUFFER_BEATS;
      lk_init := false;
      link_push(INIT_LOW);
    elsif RULE_INIT_ROUND_TRIP then
      error "link-init word arrived while lk_init was low";
    endif;

  else
    assert credit + word.credit <= 2*BUFFER_BEATS "credit counter over-counted";
    credit := credit + word.credit;

    -- The window ends at the last frame granted since the last rewind,
    -- so words for a port whose rewind is not yet granted are ignored.
    if word.kind = ACK | word.kind = NAK then
      distance := seq_distance(ring[word.port].oldest, word.seq);
      if distance < ring[word.port].granted then
        if word.kind = ACK then
          release(word.port, distance + 1);
        else
          cover "NAK rewinds a port" true;
          release(word.port, distance);
          ring[word.port].granted := 0;
        endif;
      else
        cover "acknowledge outside the window ignored" true;
      endif;
    endif;
  endif;
  normalize();
end;

-- Controller

ruleset way : Delivery do
  rule "controller takes a link message"
    link_count > 0 & ack_count < ACK_DEPTH
    & (way = INTACT | link[0].kind = FRAME)
  ==>
  var message : LinkMessage;
      distance : Seq;
      current : boolean;
  begin
    message := link[0];
    link_pop();
    current := !link_holds(INIT_HIGH);

    switch message.kind
    case INIT_HIGH:
      assert !ctl_init "lk_init rise seen while already in link init";
      ctl_init := true;
      for q : Port do
        ctl_expect[q] := 0;
      endfor;
      ctl_owed := 0;

    case INIT_LOW:
      assert ctl_init "lk_init fall seen outside link init";
      ctl_init := false;

    case FRAME:
      assert !ctl_init "frame arrived during link init";
      ctl_owed := ctl_owed + message.beats;
      distance := seq_distance(ctl_expect[message.port], message.seq);

      if way = HEADER_ERROR | way = PORT_ERROR_OTHER then
        -- drop, no port can be named

      elsif way = PORT_ERROR_MATCH then
        -- The header check missed a damaged port field, and the sequence
        -- number happens to be the one the other port expects next.
        cover "NAK sent for the wrong port" true;
        for q : Port do
          if q != message.port then
            ack_push_sequence(NAK, q, ctl_expect[q]);
          endif;
        endfor;

      elsif way = PAYLOAD_ERROR then
        if distance = 0 then
          ack_push_sequence(NAK, message.port, message.seq);
        endif;

      elsif distance = 0 then
        -- accept
        if current then
          assert seq_distance(ring[message.port].oldest, message.seq) = ring[message.port].accepted
            "controller accepted a frame out of ring order";
          assert ring[message.port].accepted < ring[message.port].stored
            "controller accepted a frame that is not in the ring";
          ring[message.port].accepted := ring[message.port].accepted + 1;
        else
          cover "frame sent before a reset accepted" true;
        endif;
        ctl_expect[message.port] := seq_add(ctl_expect[message.port], 1);
        ack_push_sequence(ACK, message.port, message.seq);

      elsif distance >= SEQ_SPAN - RING_FRAMES then
        -- duplicate after a replay, acknowledge it again
        cover "duplicate acknowledged again" true;
        ack_push_sequence(ACK, message.port, message.seq);

      elsif distance < RING_FRAMES then
        -- ahead of a lost frame, wait for the replay

      else
        error "frame sequence outside the window";
      endif;
    endswitch;
  end;
end;

rule "controller returns credit"
  !ctl_init & ctl_owed > 0 & ack_count < ACK_DEPTH
==>
begin
  ack_push(CREDIT, ctl_owed);
  ctl_owed := 0;
end;

-- The round-trip rule: send again only when no earlier link-init word and
-- no lk_init fall can still be on the way.
rule "controller sends link init"
  ctl_init & ack_count < ACK_DEPTH
  & (!RULE_INIT_ROUND_TRIP | (!ack_holds(LINK_INIT) & !link_holds(INIT_LOW)))
==>
begin
  ack_push(LINK_INIT, 0);
end;

-- Properties

invariant "credit covers only free buffer"
  (in_reset | lk_init) | credit + link_beats_current() <= BUFFER_BEATS;

invariant "credits conserved"
  (in_reset | lk_init | ctl_init | link_holds(INIT_HIGH) | link_holds(INIT_LOW)
   | ack_holds(LINK_INIT))
  | credit + link_beats_current() + ack_credit() + ctl_owed = BUFFER_BEATS;

invariant "grant pointer within ring"
  forall p : Port do
    ring[p].granted <= ring[p].stored & ring[p].accepted <= ring[p].stored
  end;

liveness "every frame accepted"
  resets_stopped & !in_reset & !lk_init & !ctl_init
  & link_count = 0 & ack_count = 0
  & forall p : Port do ring[p].stored = 0 end;

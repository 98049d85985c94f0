-- Sequence numbers run modulo 8 in place of 4096 and the window is 2 in
-- place of 128, so the window stays below half the range as 128 does below
-- 2048. A replay row is seq mod 2, as the design uses seq[6:0]. The NAK count
-- runs modulo 4 (256). One VC is modelled with a limit of 2 words, each word
-- standing for its 4 slots, and its freed count runs modulo 6 (65536) so that
-- a return of the whole limit still advances. A second VC adds only an
-- independent counter and was left out to keep the run under five minutes.
-- A status word is split into an ack and NAK message and a credit message,
-- which is safe because the credit part acts on state of its own.

const
  SEQ_RANGE: 8;
  WINDOW: 2;
  NAK_RANGE: 4;
  COUNT_RANGE: 6;
  NUM_VC: 1;
  CREDIT_LIMIT: 2;
  DATA_RANGE: 4;
  LINK_DEPTH: 1;
  STATUS_DEPTH: 2;

type
  Seq: 0..SEQ_RANGE-1;
  Distance: 0..SEQ_RANGE-1;
  Row: 0..WINDOW-1;
  Vc: 0..NUM_VC-1;
  NakCount: 0..NAK_RANGE-1;
  Count: 0..COUNT_RANGE-1;
  Credit: 0..CREDIT_LIMIT;
  Data: 0..DATA_RANGE-1;

  Flit: record
    seq: Seq;
    vc: Vc;
    data: Data;
  end;

  Status: record
    credit: boolean;
    ack: Seq;
    nak_count: NakCount;
    nak_seq: Seq;
    credit_vc: Vc;
    credit_count: Count;
    again: boolean;
  end;

var
  -- transmitter
  next_seq: Seq;
  last_ack: Seq;
  rows: array [Row] of Flit;
  replaying: boolean;
  replay_start: Seq;
  replay_next: Seq;
  replay_end: Seq;
  seen_nak_count: NakCount;
  credit: array [Vc] of Credit;
  seen_count: array [Vc] of Count;
  source: array [Vc] of Data;

  -- forward link
  link: array [0..LINK_DEPTH-1] of Flit;
  link_size: 0..LINK_DEPTH;

  -- receiver
  expected: Seq;
  nak_count: NakCount;
  nak_seq: Seq;
  held: array [Vc] of Credit;
  freed: array [Vc] of Count;
  delivered: array [Vc] of Data;

  -- status path
  back: array [0..STATUS_DEPTH-1] of Status;
  back_size: 0..STATUS_DEPTH;

function distance(new: Seq; old: Seq): Distance;
begin
  return (new + SEQ_RANGE - old) % SEQ_RANGE;
end;

function outstanding(): Distance;
begin
  return (next_seq + 2 * SEQ_RANGE - 1 - last_ack) % SEQ_RANGE;
end;

function unacknowledged(seq: Seq): boolean;
begin
  return distance(seq, last_ack) >= 1 & distance(seq, last_ack) <= outstanding();
end;

function in_range(seq: Seq; first: Seq; last: Seq): boolean;
begin
  return distance(seq, first) <= distance(last, first);
end;

function sent_again(seq: Seq): boolean;
begin
  return distance(seq, replay_start) < distance(replay_next, replay_start);
end;

function in_flight(v: Vc): 0..WINDOW;
var
  count: 0..WINDOW;
begin
  count := 0;
  for row: Row do
    if !isundefined(rows[row].seq) then
      if rows[row].vc = v & distance(rows[row].seq, expected) < distance(next_seq, expected) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- a row is kept while its flit is unacknowledged or still due in the replay
procedure release_rows();
begin
  for row: Row do
    if !isundefined(rows[row].seq) then
      if !unacknowledged(rows[row].seq) then
        if !replaying then
          undefine rows[row];
        elsif !in_range(rows[row].seq, replay_next, replay_end) then
          undefine rows[row];
        end;
      end;
    end;
  end;
end;

procedure start_replay(seq: Seq);
begin
  if !replaying then
    replay_end := (next_seq + SEQ_RANGE - 1) % SEQ_RANGE;
  end;
  replaying := true;
  replay_start := seq;
  replay_next := seq;
end;

procedure put_flit(flit: Flit);
begin
  link[link_size] := flit;
  link_size := link_size + 1;
end;

function take_flit(): Flit;
var
  flit: Flit;
  slot: 0..LINK_DEPTH;
begin
  flit := link[0];
  slot := 1;
  while slot < LINK_DEPTH do
    link[slot - 1] := link[slot];
    slot := slot + 1;
  end;
  undefine link[LINK_DEPTH - 1];
  link_size := link_size - 1;
  return flit;
end;

function take_status(): Status;
var
  status: Status;
begin
  status := back[0];
  for slot := 1 to STATUS_DEPTH - 1 do
    back[slot - 1] := back[slot];
  end;
  undefine back[STATUS_DEPTH - 1];
  back_size := back_size - 1;
  return status;
end;

procedure put_status(status: Status);
begin
  back[back_size] := status;
  back_size := back_size + 1;
end;

procedure send_nak();
begin
  nak_count := (nak_count + 1) % NAK_RANGE;
  nak_seq := expected;
end;

-- status word at the transmitter, ack before NAK
procedure apply_status(status: Status);
var
  count_step: Count;
  nak_step: NakCount;
  v: Vc;
begin
  if status.credit then
    v := status.credit_vc;
    count_step := (status.credit_count + COUNT_RANGE - seen_count[v]) % COUNT_RANGE;
    if count_step >= 1 & count_step < COUNT_RANGE / 2 then
      seen_count[v] := status.credit_count;
      if credit[v] + count_step > CREDIT_LIMIT then
        error "credit return above the limit";
      end;
      credit[v] := credit[v] + count_step;
    end;
    return;
  end;

  if distance(status.ack, last_ack) != 0 & distance(status.ack, last_ack) < SEQ_RANGE / 2 then
    if distance(status.ack, last_ack) <= outstanding() then
      last_ack := status.ack;
    else
      error "ack beyond the last flit numbered";
    end;
  end;

  nak_step := (status.nak_count + NAK_RANGE - seen_nak_count) % NAK_RANGE;
  if nak_step >= 1 & nak_step < NAK_RANGE / 2 then
    seen_nak_count := status.nak_count;
    if unacknowledged(status.nak_seq) then
      if !replaying | sent_again(status.nak_seq) then
        start_replay(status.nak_seq);
      end;
    end;
  end;

  release_rows();
end;

-- Every counter is only ever compared modulo its range, so each rule ends by
-- rotating the state to fixed reference points. States that differ only by
-- such a rotation are then stored once. Sequence numbers move by a multiple
-- of WINDOW to keep the row of each flit.
function shift_seq(seq: Seq; amount: Seq): Seq;
begin
  return (seq + SEQ_RANGE - amount) % SEQ_RANGE;
end;

procedure normalize();
var
  amount: Seq;
  nak_amount: NakCount;
  count_amount: Count;
  data_amount: Data;
begin
  amount := ((last_ack + 1) % SEQ_RANGE) - ((last_ack + 1) % SEQ_RANGE) % WINDOW;
  next_seq := shift_seq(next_seq, amount);
  last_ack := shift_seq(last_ack, amount);
  expected := shift_seq(expected, amount);
  nak_seq := shift_seq(nak_seq, amount);
  if replaying then
    replay_start := shift_seq(replay_start, amount);
    replay_next := shift_seq(replay_next, amount);
    replay_end := shift_seq(replay_end, amount);
  end;
  for row: Row do
    if !isundefined(rows[row].seq) then
      rows[row].seq := shift_seq(rows[row].seq, amount);
    end;
  end;
  for slot := 0 to LINK_DEPTH - 1 do
    if slot < link_size then
      link[slot].seq := shift_seq(link[slot].seq, amount);
    end;
  end;
  for slot := 0 to STATUS_DEPTH - 1 do
    if slot < back_size & !back[slot].credit then
      back[slot].ack := shift_seq(back[slot].ack, amount);
      back[slot].nak_seq := shift_seq(back[slot].nak_seq, amount);
    end;
  end;

  nak_amount := seen_nak_count;
  seen_nak_count := 0;
  nak_count := (nak_count + NAK_RANGE - nak_amount) % NAK_RANGE;
  for slot := 0 to STATUS_DEPTH - 1 do
    if slot < back_size & !back[slot].credit then
      back[slot].nak_count := (back[slot].nak_count + NAK_RANGE - nak_amount) % NAK_RANGE;
    end;
  end;

  for v: Vc do
    count_amount := seen_count[v];
    seen_count[v] := 0;
    freed[v] := (freed[v] + COUNT_RANGE - count_amount) % COUNT_RANGE;
    for slot := 0 to STATUS_DEPTH - 1 do
      if slot < back_size & back[slot].credit then
        if back[slot].credit_vc = v then
          back[slot].credit_count := (back[slot].credit_count + COUNT_RANGE - count_amount) % COUNT_RANGE;
        end;
      end;
    end;

    data_amount := delivered[v];
    delivered[v] := 0;
    source[v] := (source[v] + DATA_RANGE - data_amount) % DATA_RANGE;
    for row: Row do
      if !isundefined(rows[row].seq) then
        if rows[row].vc = v then
          rows[row].data := (rows[row].data + DATA_RANGE - data_amount) % DATA_RANGE;
        end;
      end;
    end;
    for slot := 0 to LINK_DEPTH - 1 do
      if slot < link_size then
        if link[slot].vc = v then
          link[slot].data := (link[slot].data + DATA_RANGE - data_amount) % DATA_RANGE;
        end;
      end;
    end;
  end;
end;

startstate
begin
  next_seq := 0;
  last_ack := SEQ_RANGE - 1;
  undefine rows;
  replaying := false;
  undefine replay_start;
  undefine replay_next;
  undefine replay_end;
  seen_nak_count := 0;
  for v: Vc do
    credit[v] := CREDIT_LIMIT;
    seen_count[v] := 0;
    source[v] := 0;
    held[v] := 0;
    freed[v] := 0;
    delivered[v] := 0;
  end;
  undefine link;
  link_size := 0;
  expected := 0;
  nak_count := 0;
  nak_seq := 0;
  undefine back;
  back_size := 0;
end;

-- transmitter

ruleset v: Vc do
  rule "send new flit"
    !replaying & outstanding() < WINDOW & credit[v] > 0 & link_size < LINK_DEPTH
  ==>
  var
    row: Row;
    flit: Flit;
  begin
    row := next_seq % WINDOW;
    if !isundefined(rows[row].seq) then
      error "replay row overwritten while its flit is unacknowledged";
    end;
    flit.seq := next_seq;
    flit.vc := v;
    flit.data := source[v];
    rows[row] := flit;
    put_flit(flit);
    source[v] := (source[v] + 1) % DATA_RANGE;
    credit[v] := credit[v] - 1;
    next_seq := (next_seq + 1) % SEQ_RANGE;
    normalize();
  end;
end;

rule "replay flit"
  replaying & link_size < LINK_DEPTH
==>
var
  row: Row;
begin
  row := replay_next % WINDOW;
  if isundefined(rows[row].seq) then
    error "replay reads an empty row";
  elsif rows[row].seq != replay_next then
    error "replay reads a row that holds another flit";
  end;
  put_flit(rows[row]);
  if replay_next = replay_end then
    replaying := false;
    undefine replay_start;
    undefine replay_next;
    undefine replay_end;
  else
    replay_next := (replay_next + 1) % SEQ_RANGE;
  end;
  release_rows();
  normalize();
end;

rule "replay timer expires"
  outstanding() > 0
==>
begin
  start_replay((last_ack + 1) % SEQ_RANGE);
  normalize();
end;

rule "status word arrives"
  back_size > 0
==>
begin
  apply_status(take_status());
  normalize();
end;

-- a reverse-link replay delivers an old header again after newer ones, once
rule "status word arrives and is sent again"
  back_size > 0 & !back[0].again
==>
var
  status: Status;
begin
  status := take_status();
  apply_status(status);
  status.again := true;
  put_status(status);
  normalize();
end;

rule "status word lost"
  back_size > 0
==>
var
  status: Status;
begin
  status := take_status();
  normalize();
end;

-- receiver

rule "flit arrives"
  link_size > 0
==>
var
  flit: Flit;
  ahead: Distance;
begin
  flit := take_flit();
  ahead := distance(flit.seq, expected);
  if ahead = 0 then
    if held[flit.vc] = CREDIT_LIMIT then
      error "word arrives with the receive buffer full";
    end;
    if flit.data != delivered[flit.vc] then
      error "word delivered out of order or twice";
    end;
    delivered[flit.vc] := (delivered[flit.vc] + 1) % DATA_RANGE;
    held[flit.vc] := held[flit.vc] + 1;
    expected := (expected + 1) % SEQ_RANGE;
  elsif ahead < SEQ_RANGE / 2 & ahead >= WINDOW then
    error "flit beyond the window";
  end;
  normalize();
end;

rule "flit arrives out of sequence and is NAKed"
  link_size > 0 & distance(link[0].seq, expected) != 0 & distance(link[0].seq, expected) < SEQ_RANGE / 2
==>
var
  flit: Flit;
begin
  flit := take_flit();
  send_nak();
  normalize();
end;

rule "flit lost or corrupted"
  link_size > 0
==>
var
  flit: Flit;
begin
  flit := take_flit();
  normalize();
end;

rule "flit corrupted and NAKed"
  link_size > 0
==>
var
  flit: Flit;
begin
  flit := take_flit();
  send_nak();
  normalize();
end;

rule "idle flit arrives corrupted"
  link_size = 0
==>
begin
  send_nak();
  normalize();
end;

ruleset v: Vc do
  rule "receiver frees a word"
    held[v] > 0
  ==>
  begin
    held[v] := held[v] - 1;
    freed[v] := (freed[v] + 1) % COUNT_RANGE;
    normalize();
  end;

  rule "receiver returns credit"
    back_size < STATUS_DEPTH
  ==>
  var
    status: Status;
  begin
    undefine status;
    status.credit := true;
    status.credit_vc := v;
    status.credit_count := freed[v];
    status.again := false;
    put_status(status);
    normalize();
  end;
end;

rule "receiver sends ack and NAK"
  back_size < STATUS_DEPTH
==>
var
  status: Status;
begin
  undefine status;
  status.credit := false;
  status.ack := (expected + SEQ_RANGE - 1) % SEQ_RANGE;
  status.nak_count := nak_count;
  status.nak_seq := nak_seq;
  status.again := false;
  put_status(status);
  normalize();
end;

-- properties

invariant "every unacknowledged flit keeps its row"
  forall seq: Seq do
    unacknowledged(seq) -> (!isundefined(rows[seq % WINDOW].seq) & rows[seq % WINDOW].seq = seq)
  end;

invariant "receiver never runs ahead of the transmitter"
  distance(expected, (last_ack + 1) % SEQ_RANGE) <= outstanding();

invariant "credit is neither lost nor made"
  forall v: Vc do
    credit[v] + in_flight(v) + held[v] + (freed[v] + COUNT_RANGE - seen_count[v]) % COUNT_RANGE = CREDIT_LIMIT
  end;

liveness "link can always drain"
  !replaying & outstanding() = 0 & forall v: Vc do credit[v] = CREDIT_LIMIT end;

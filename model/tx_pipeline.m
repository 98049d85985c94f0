-- Sequence numbers run modulo 16 in place of 4096 and the window is 4 in
-- place of 128. A replay row is seq mod 4, as the design uses seq[6:0].
-- Queue read, read data and slot alignment only carry payload, so they are
-- folded into the grant queue ahead of the header stage. Words of a flit
-- alternate between the two replay banks, word w in bank w[0].

const
  SEQ_RANGE: 16;
  WINDOW: 4;

type
  Seq: 0..SEQ_RANGE-1;
  Distance: 0..SEQ_RANGE-1;
  Row: 0..WINDOW-1;
  WordIndex: 0..3;
  Mode: enum { NORMAL, REPLAY };

  Word: record
    data: boolean;
    seq: Seq;
    index: WordIndex;
    replayed: boolean;
  end;

var
  -- grant queue and header stage
  granted: boolean;
  header_index: WordIndex;
  header_data: boolean;
  header_seq: Seq;
  next_seq: Seq;

  -- stage registers after the header stage
  header_out: Word;
  crc_out: Word;
  fec_out: Word;
  pins: Word;

  -- replay buffer
  row_seq: array [Row] of Seq;
  row_words: array [Row] of 0..4;

  -- replay control
  last_ack: Seq;
  mode: Mode;
  pending: boolean;
  pending_seq: Seq;
  replay_start: Seq;
  replay_end: Seq;
  resent: Seq;
  read_valid: boolean;
  read_word: Word;
  sent_any: boolean;
  sent_newest: Seq;
  received_any: boolean;
  received_newest: Seq;

  -- order check at the pins
  expect: Seq;

function distance(new: Seq; old: Seq): Distance;
begin
  return (new + SEQ_RANGE - old) % SEQ_RANGE;
end;

function after(new: Seq; old: Seq): boolean;
begin
  return distance(new, old) >= 1 & distance(new, old) < SEQ_RANGE / 2;
end;

function outstanding(): Distance;
begin
  return (next_seq + 2 * SEQ_RANGE - 1 - last_ack) % SEQ_RANGE;
end;

function unacknowledged(seq: Seq): boolean;
begin
  return distance(seq, last_ack) >= 1 & distance(seq, last_ack) <= outstanding();
end;

function has_left(seq: Seq): boolean;
begin
  return sent_any & unacknowledged(seq) & distance(seq, last_ack) <= distance(sent_newest, last_ack);
end;

function sent_again(seq: Seq): boolean;
begin
  return distance(seq, replay_start) <= distance(resent, replay_start);
end;

function header_word(): Word;
var
  word: Word;
begin
  if header_index = 0 then
    header_data := granted & outstanding() < WINDOW;
    if header_data then
      granted := false;
      header_seq := next_seq;
      next_seq := (next_seq + 1) % SEQ_RANGE;
    else
      undefine header_seq;
    end;
  end;
  undefine word;
  word.data := header_data;
  if header_data then
    word.seq := header_seq;
  end;
  word.index := header_index;
  word.replayed := false;
  header_index := (header_index + 1) % 4;
  return word;
end;

procedure write_row(word: Word);
var
  row: Row;
begin
  row := word.seq % WINDOW;
  if word.index = 0 then
    if !isundefined(row_seq[row]) then
      if unacknowledged(row_seq[row]) then
        error "replay row overwritten while its flit is unacknowledged";
      end;
    end;
    row_seq[row] := word.seq;
    row_words[row] := 1;
    sent_any := true;
    sent_newest := word.seq;
  else
    if row_seq[row] != word.seq | row_words[row] != word.index then
      error "replay row written out of order";
    end;
    row_words[row] := row_words[row] + 1;
  end;
end;

procedure issue_read(seq: Seq; index: WordIndex);
var
  row: Row;
begin
  row := seq % WINDOW;
  if isundefined(row_seq[row]) then
    error "replay reads a row never written";
  elsif row_seq[row] != seq | row_words[row] <= index then
    error "replay reads a row not yet written for this flit";
  end;
  read_valid := true;
  read_word.data := true;
  read_word.seq := seq;
  read_word.index := index;
  read_word.replayed := true;
end;

procedure begin_replay(first: boolean);
begin
  if first & sent_any then
    replay_end := sent_newest;
  end;
  mode := REPLAY;
  replay_start := pending_seq;
  resent := pending_seq;
  pending := false;
  undefine pending_seq;
  issue_read(replay_start, 0);
end;

procedure check_pins(word: Word);
begin
  if word.index != (pins.index + 1) % 4 then
    error "flit cut at the pins";
  end;
  if word.index != 0 then
    if word.data != pins.data then
      error "flit cut at the pins";
    elsif word.data then
      if word.seq != pins.seq then
        error "flit cut at the pins";
      end;
    end;
  elsif word.data then
    if !word.replayed & word.seq != expect then
      error "new flit out of sequence";
    end;
    if word.replayed & after(word.seq, expect) & after(word.seq, (last_ack + 1) % SEQ_RANGE) then
      error "replay skips an unacknowledged flit";
    end;
    expect := (word.seq + 1) % SEQ_RANGE;
  end;
end;

-- Every sequence number is only compared modulo its range, so each rule ends
-- by rotating them by a multiple of WINDOW to keep last_ack + 1 within the
-- first window. States that differ only by the rotation are stored once.
function shift(seq: Seq; amount: Seq): Seq;
begin
  return (seq + SEQ_RANGE - amount) % SEQ_RANGE;
end;

procedure shift_word(var word: Word; amount: Seq);
begin
  if !isundefined(word.seq) then
    word.seq := shift(word.seq, amount);
  end;
end;

procedure normalize();
var
  amount: Seq;
begin
  amount := ((last_ack + 1) % SEQ_RANGE) - ((last_ack + 1) % SEQ_RANGE) % WINDOW;
  next_seq := shift(next_seq, amount);
  last_ack := shift(last_ack, amount);
  expect := shift(expect, amount);
  if !isundefined(header_seq) then header_seq := shift(header_seq, amount); end;
  if !isundefined(pending_seq) then pending_seq := shift(pending_seq, amount); end;
  if !isundefined(replay_start) then replay_start := shift(replay_start, amount); end;
  if !isundefined(replay_end) then replay_end := shift(replay_end, amount); end;
  if !isundefined(resent) then resent := shift(resent, amount); end;
  if !isundefined(sent_newest) then sent_newest := shift(sent_newest, amount); end;
  if !isundefined(received_newest) then received_newest := shift(received_newest, amount); end;
  shift_word(header_out, amount);
  shift_word(crc_out, amount);
  shift_word(fec_out, amount);
  shift_word(pins, amount);
  shift_word(read_word, amount);
  for row: Row do
    if !isundefined(row_seq[row]) then
      row_seq[row] := shift(row_seq[row], amount);
    end;
  end;
end;

startstate
var
  word: Word;
begin
  granted := false;
  header_index := 3;
  header_data := false;
  undefine header_seq;
  next_seq := 0;
  undefine word;
  word.data := false;
  word.replayed := false;
  word.index := 2;
  header_out := word;
  word.index := 1;
  crc_out := word;
  word.index := 0;
  fec_out := word;
  word.index := 3;
  pins := word;
  undefine row_seq;
  undefine row_words;
  last_ack := SEQ_RANGE - 1;
  mode := NORMAL;
  pending := false;
  undefine pending_seq;
  undefine replay_start;
  undefine replay_end;
  undefine resent;
  read_valid := false;
  undefine read_word;
  sent_any := false;
  undefine sent_newest;
  received_any := false;
  undefine received_newest;
  expect := 0;
end;

-- one CK_TX cycle

rule "clock"
  true
==>
var
  word: Word;
  read_bank: 0..2;
  write_bank: 0..2;
begin
  -- output select and replay write
  write_bank := 2;
  if mode = REPLAY then
    if !read_valid then
      error "replay word missing at the output select";
    end;
    word := read_word;
    resent := word.seq;
  else
    word := fec_out;
    if word.data then
      write_row(word);
      write_bank := word.index % 2;
    end;
    fec_out := crc_out;
    crc_out := header_out;
    header_out := header_word();
  end;

  -- output register
  check_pins(word);
  pins := word;
  if word.data & word.index = 3 & !word.replayed then
    received_any := true;
    received_newest := word.seq;
  end;

  -- replay read for the next cycle
  read_valid := false;
  undefine read_word;
  if mode = REPLAY then
    if word.index != 3 then
      issue_read(word.seq, word.index + 1);
    elsif pending then
      begin_replay(false);
    elsif word.seq = replay_end then
      mode := NORMAL;
      undefine replay_start;
      undefine replay_end;
      undefine resent;
    else
      issue_read((word.seq + 1) % SEQ_RANGE, 0);
    end;
  elsif pending & fec_out.index = 0 then
    begin_replay(true);
  end;

  read_bank := 2;
  if read_valid then
    read_bank := read_word.index % 2;
  end;
  if read_bank != 2 & read_bank = write_bank then
    error "replay read and write meet in one bank";
  end;
  normalize();
end;

-- status events, at any cycle

rule "arbiter fills the grant queue"
  !granted
==>
begin
  granted := true;
end;

ruleset seq: Seq do
  rule "NAK arrives"
    true
  ==>
  begin
    if has_left(seq) then
      if mode = REPLAY then
        if sent_again(seq) then
          pending := true;
          pending_seq := seq;
        end;
      elsif !pending then
        pending := true;
        pending_seq := seq;
      end;
    end;
    normalize();
  end;

  rule "ack arrives"
    received_any & distance(seq, last_ack) >= 1 & distance(seq, last_ack) <= distance(received_newest, last_ack)
  ==>
  begin
    last_ack := seq;
    normalize();
  end;
end;

rule "replay timer expires"
  has_left((last_ack + 1) % SEQ_RANGE)
==>
begin
  pending := true;
  pending_seq := (last_ack + 1) % SEQ_RANGE;
  normalize();
end;

-- properties

invariant "every unacknowledged flit that has left keeps its row"
  forall seq: Seq do
    (sent_any & unacknowledged(seq) & distance(seq, last_ack) <= distance(sent_newest, last_ack))
      -> (!isundefined(row_seq[seq % WINDOW]) & row_seq[seq % WINDOW] = seq)
  end;

liveness "every replay ends"
  mode = NORMAL & !pending;

const
  HUNT_IDLES: 5;
  QUEUE_DEPTH: 4;
  SLOTS: 4;
  FRAME_WORDS: 16;
  VALUES: 2;
  RESET_VALUE: 1;
  OUTSTANDING: 4;
  RECOVERY_LEAD: 4;

type
  Value: 0..VALUES-1;
  Position: 1..5;
  EntryIndex: 0..OUTSTANDING-1;
  FramePosition: 0..FRAME_WORDS-1;

  Kind: enum { Zero, Command, Other };
  Operation: enum { Write, Read };

  -- gap and packet bytes come from the sender, noise replaces one on the line,
  -- orphan bytes belong to a packet cut by a reset, cleared is the reset value
  Source: enum { Gap, Packet, Orphan, Noise, Cleared };

  -- entry and position are kept on a noise byte so that the packet it
  -- replaced still comes due
  Byte: record
    source: Source;
    kind: Kind;
    entry: EntryIndex;
    position: Position;
    operation: Operation;
    value: Value;
  end;

  DecoderMode: enum { Hunting, Waiting, Assembling };

  Decoder: record
    mode: DecoderMode;
    idles: 0..HUNT_IDLES-1;
    next: 2..5;
    intact: boolean;
    entry: EntryIndex;
    operation: Operation;
    value: Value;
  end;

  Reply: record
    operation: Operation;
    previous: Value;
    entry: EntryIndex;
    reported: boolean;
  end;

  Request: record
    operation: Operation;
    value: Value;
    mandatory: boolean;
    executed: boolean;
    due: boolean;
  end;

var
  -- design
  in_reset: boolean;
  frame_position: FramePosition;
  byte_register: Byte;
  decoder: Decoder;
  register_value: Value;
  queue: array [0..QUEUE_DEPTH-1] of Reply;
  queue_count: 0..QUEUE_DEPTH;
  carried: 0..SLOTS;

  -- sender and line
  line: Byte;
  sender_position: 0..5;
  sender_entry: EntryIndex;

  -- checker
  requests: array [EntryIndex] of Request;
  request_count: 0..OUTSTANDING;
  expected_value: Value;
  idles_needed: HUNT_IDLES..HUNT_IDLES+RECOVERY_LEAD;
  idle_run: 0..HUNT_IDLES+RECOVERY_LEAD;
  in_step: boolean;

function lower(a: 0..16; b: 0..16): 0..16;
begin
  if a < b then return a; else return b; end;
end;

function idle_byte(): Byte;
var b: Byte;
begin
  undefine b;
  b.source := Gap;
  b.kind := Zero;
  return b;
end;

-- at most two replies enter in one frame, so the queue is never full here
procedure execute();
begin
  assert queue_count < QUEUE_DEPTH "reply queue full at an execution";
  queue[queue_count].operation := decoder.operation;
  queue[queue_count].previous := register_value;
  queue[queue_count].entry := decoder.entry;
  queue[queue_count].reported := false;
  queue_count := queue_count + 1;
  if decoder.operation = Write then
    register_value := decoder.value;
  end;
  requests[decoder.entry].executed := true;
end;

procedure decode(b: Byte);
var mode: DecoderMode;
begin
  mode := decoder.mode;

  if mode = Hunting then
    if b.kind = Zero then
      if decoder.idles = HUNT_IDLES - 1 then
        undefine decoder;
        decoder.mode := Waiting;
      else
        decoder.idles := decoder.idles + 1;
      end;
    else
      decoder.idles := 0;
    end;

  elsif mode = Waiting then
    assert b.source != Cleared "cleared byte after hunting";
    if b.kind = Command then
      decoder.mode := Assembling;
      decoder.next := 2;
      decoder.intact := b.source = Packet & b.position = 1;
      if decoder.intact then
        decoder.entry := b.entry;
        decoder.operation := b.operation;
      end;
    elsif b.kind = Other then
      undefine decoder;
      decoder.mode := Hunting;
      decoder.idles := 0;
    end;

  else
    assert b.source != Cleared "cleared byte inside a packet";
    if decoder.intact then
      decoder.intact := b.source = Packet & b.position = decoder.next
                        & b.entry = decoder.entry;
    end;
    if !decoder.intact then
      undefine decoder.entry;
      undefine decoder.operation;
      undefine decoder.value;
    elsif decoder.next = 4 then
      decoder.value := b.value;
    end;

    if decoder.next < 5 then
      decoder.next := decoder.next + 1;
    elsif decoder.intact then
      execute();
      undefine decoder;
      decoder.mode := Waiting;
    else
      undefine decoder;
      decoder.mode := Hunting;
      decoder.idles := 0;
    end;
  end;
end;

-- request list, indices relative to the oldest

procedure retire_oldest();
begin
  assert !(byte_register.source = Packet | byte_register.source = Noise)
         | isundefined(byte_register.entry) | byte_register.entry != 0
         "register byte of a retired request";
  assert isundefined(line.entry) | line.entry != 0 "line byte of a retired request";
  assert isundefined(sender_entry) | sender_entry != 0 "sender on a retired request";
  assert decoder.mode != Assembling | !decoder.intact | decoder.entry != 0
         "decoder on a retired request";

  for i: EntryIndex do
    if i < OUTSTANDING - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[OUTSTANDING - 1];
  request_count := request_count - 1;

  if !isundefined(byte_register.entry) then
    byte_register.entry := byte_register.entry - 1;
  end;
  if !isundefined(line.entry) then
    line.entry := line.entry - 1;
  end;
  if !isundefined(sender_entry) then
    sender_entry := sender_entry - 1;
  end;
  if decoder.mode = Assembling & decoder.intact then
    decoder.entry := decoder.entry - 1;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & !queue[i].reported then
      assert queue[i].entry != 0 "queued reply of a retired request";
      queue[i].entry := queue[i].entry - 1;
    end;
  end;
end;

-- header check, slot s is queue entry s
procedure check_header();
var slot: 0..SLOTS;
begin
  slot := 0;
  while request_count > 0 & requests[0].due do
    if requests[0].executed then
      assert slot < carried "executed request without a reply";
      assert !queue[slot].reported "reply carried twice";
      assert queue[slot].entry = 0 "reply out of order";
      assert queue[slot].operation = requests[0].operation "reply with the wrong command";
      assert queue[slot].previous = expected_value "reply with the wrong previous value";
      if requests[0].operation = Write then
        expected_value := requests[0].value;
      end;
      queue[slot].reported := true;
      undefine queue[slot].entry;
      slot := slot + 1;
    else
      assert !requests[0].mandatory "request sent in step was not executed";
    end;
    retire_oldest();
  end;
  assert slot = carried "reply that no request expects";
end;

-- sampled byte seen by the checker
procedure observe(b: Byte);
begin
  -- after a corrupted byte a later byte of the same packet can be taken for
  -- a command, and that packet swallows up to four idles before hunting starts
  if b.source = Noise then
    idles_needed := HUNT_IDLES + RECOVERY_LEAD;
    idle_run := 0;
    in_step := false;
  else
    if b.source = Gap then
      idle_run := lower(idle_run + 1, HUNT_IDLES + RECOVERY_LEAD);
    else
      idle_run := 0;
    end;
    if idle_run >= idles_needed then
      in_step := true;
    end;
    if b.source = Packet & b.position = 1 then
      requests[b.entry].mandatory := in_step;
    end;
  end;
end;

-- one sender choice for each distinct byte
function may_present(kind: Kind; operation: Operation; value: Value): boolean;
begin
  if sender_position = 0 | sender_position = 5 then
    return kind != Other & (kind = Command | operation = Write) & value = 0;
  else
    return operation = Write & (sender_position = 3 | value = 0);
  end;
end;

-- byte presented from this bin edge
procedure present(kind: Kind; operation: Operation; value: Value; noise: 0..3);
var b: Byte;
begin
  undefine b;
  if sender_position = 0 | sender_position = 5 then
    if kind = Zero then
      b := idle_byte();
      sender_position := 0;
    else
      sender_position := 1;
      b.kind := Command;
      b.operation := operation;
      if in_reset then
        b.source := Orphan;
        undefine sender_entry;
      else
        assert request_count < OUTSTANDING "too many requests in flight";
        sender_entry := request_count;
        undefine requests[request_count];
        requests[request_count].operation := operation;
        requests[request_count].mandatory := false;
        requests[request_count].executed := false;
        requests[request_count].due := false;
        request_count := request_count + 1;
        b.source := Packet;
        b.entry := sender_entry;
        b.position := 1;
      end;
    end;
  else
    sender_position := sender_position + 1;
    b.kind := kind;
    if isundefined(sender_entry) then
      b.source := Orphan;
    else
      b.source := Packet;
      b.entry := sender_entry;
      b.position := sender_position;
      if sender_position = 4 then
        b.value := value;
        requests[sender_entry].value := value;
      end;
    end;
    if sender_position = 5 then
      undefine sender_entry;
    end;
  end;

  if noise != 0 then
    if b.source = Packet then
      requests[b.entry].mandatory := false;
    end;
    b.source := Noise;
    undefine b.operation;
    undefine b.value;
    if noise = 1 then b.kind := Zero;
    elsif noise = 2 then b.kind := Command;
    else b.kind := Other;
    end;
  end;
  line := b;
end;

procedure advance_frame();
begin
  frame_position := (frame_position + 1) % FRAME_WORDS;
  if frame_position = 0 then
    -- the previous frame's replies leave after its trailer, at the edge that
    -- loads the next header from the entries behind them
    for i: 0..QUEUE_DEPTH-1 do
      if i + carried < queue_count then
        queue[i] := queue[i + carried];
      else
        undefine queue[i];
      end;
    end;
    queue_count := queue_count - carried;
    carried := lower(queue_count, SLOTS);
    check_header();
  end;
end;

procedure clear_configuration();
begin
  undefine byte_register;
  byte_register.source := Cleared;
  byte_register.kind := Zero;
  undefine decoder;
  decoder.mode := Hunting;
  decoder.idles := 0;
  register_value := RESET_VALUE;
  undefine queue;
  queue_count := 0;
  carried := 0;
end;

procedure start_checker();
begin
  undefine requests;
  request_count := 0;
  expected_value := RESET_VALUE;
  idles_needed := HUNT_IDLES;
  idle_run := 0;
  in_step := false;
end;

startstate "power-up reset"
begin
  in_reset := true;
  frame_position := 0;
  clear_configuration();
  undefine line;
  line := idle_byte();
  sender_position := 0;
  undefine sender_entry;
  start_checker();
end;

-- one step is one link edge, and bin edges fall on odd frame positions
rule "link edge"
  frame_position % 2 = 1
==>
begin
  if in_reset then
    frame_position := 0;
  else
    advance_frame();
  end;
end;

-- bin edge, with decode, sample and next byte
ruleset kind: Kind; operation: Operation; value: Value; noise: 0..3 do
  rule "bin edge"
    !in_reset & frame_position % 2 = 0
    & may_present(kind, operation, value)
    & (noise = 0 | in_step)
  ==>
  var sampled: Byte;
  begin
    if byte_register.source = Packet | byte_register.source = Noise then
      if !isundefined(byte_register.entry) & byte_register.position = 5 then
        requests[byte_register.entry].due := true;
      end;
    end;
    decode(byte_register);

    sampled := line;
    byte_register := sampled;
    observe(sampled);

    present(kind, operation, value, noise);
    advance_frame();
  end;

  rule "bin edge in reset"
    in_reset & frame_position % 2 = 0
    & may_present(kind, operation, value)
    & noise = 0
  ==>
  begin
    present(kind, operation, value, noise);
    frame_position := 1;
  end;

  rule "release at bin edge"
    in_reset & frame_position % 2 = 0
    & may_present(kind, operation, value)
    & noise = 0
  ==>
  begin
    in_reset := false;
    start_checker();
    present(kind, operation, value, noise);
    frame_position := FRAME_WORDS - 1;
  end;
end;

-- rst_bin_n alone, because the datapath resets reach none of these registers
rule "configuration reset"
  !in_reset
==>
begin
  in_reset := true;
  clear_configuration();
  frame_position := frame_position % 2;
  if line.source = Packet | line.source = Noise then
    undefine line.entry;
    undefine line.position;
    if line.source = Packet then
      line.source := Orphan;
    end;
  end;
  undefine sender_entry;
  start_checker();
end;

invariant "at most two replies in one header"
  carried <= 2;

liveness "decoder in step with an empty queue"
  !in_reset & decoder.mode = Waiting & queue_count = 0;

cover "four replies queued"
  queue_count = QUEUE_DEPTH;

cover "two replies in one header"
  carried = 2 & frame_position = 0;

cover "write executed"
  !in_reset & queue_count > 0 & queue[queue_count - 1].operation = Write
  & !queue[queue_count - 1].reported;

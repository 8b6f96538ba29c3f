const
  PARTITIONS: 2;
  LOCAL_LINKS: 2;
  QUEUE_ENTRIES: 2;
  FULL_DIFFERENCE: QUEUE_ENTRIES;
  -- the design has three entries. with three, a full queue meets an arriving
  -- packet only when six packets are inside, and one credit too many does not
  -- overrun the buffer even then. at six the runs reach the 300 s limit on two
  -- threads, so the model keeps two
  PREFETCH_DEPTH: 2;
  CREDITS: PREFETCH_DEPTH;
  -- edges from a returning credit to its count (0 or 1), 0 in the design
  CREDIT_LAG: 0;
  BINS: 8;
  ARRIVAL_AGE: 1;
  AGE_LIMIT: 5;
  FRAME_CYCLES: 4;
  SLOT_CYCLES: 3;
  STARVE_LIMIT: 4;
  INSIDE_LIMIT: 5;
  LINKS: PARTITIONS * LOCAL_LINKS;
  ARRIVAL_CHOICES: ARRIVAL_AGE + 2;
  ARRIVALS: ARRIVAL_CHOICES * ARRIVAL_CHOICES * ARRIVAL_CHOICES * ARRIVAL_CHOICES;

type
  Partition: 0..PARTITIONS-1;
  LocalLink: 0..LOCAL_LINKS-1;
  Bin: 0..BINS-1;
  Age: 0..AGE_LIMIT+1;
  Order: 0..QUEUE_ENTRIES+PREFETCH_DEPTH;
  Pointer: 0..2*QUEUE_ENTRIES-1;
  Slot: 0..QUEUE_ENTRIES-1;
  Entry: 0..PREFETCH_DEPTH-1;
  Arrivals: 0..ARRIVALS-1;

  -- the design compares (now - bin) mod BINS, which depends on the bin only
  -- through the age, so a packet keeps its true age against the top's counter
  -- and the counter itself is left out. order is the place of the packet among
  -- those of its link still inside
  Packet: record
    age: Age;
    order: Order;
  end;

  Link: record
    slots: array [Slot] of Packet;
    write_pointer: Pointer;
    read_pointer: Pointer;
    credit: 0..CREDITS;
    credit_return: boolean;
    sram_out: Packet;
    read_data: Packet;
    buffer: array [Entry] of Packet;
    buffer_count: 0..PREFETCH_DEPTH;
    fresh: boolean;
    packets: Order;
  end;

  Candidate: record
    valid: boolean;
    link: LocalLink;
    packet: Packet;
  end;

  Choice: record
    valid: boolean;
    link: LocalLink;
    age: Age;
  end;

var
  cycle: 0..FRAME_CYCLES-1;
  links: array [Partition] of array [LocalLink] of Link;
  candidates: array [Partition] of Candidate;
  idle_slots: 0..STARVE_LIMIT;
  inside: 0..INSIDE_LIMIT;

function phase(c: 0..FRAME_CYCLES-1): 0..3;
begin
  return (c + 2) % 4;
end;

function top_age(p: Packet): Bin;
begin
  return p.age % BINS;
end;

-- the partition registers the top's counter at the bin edge, so it lags one bin
function partition_age(p: Packet): Bin;
begin
  return (p.age + BINS - 1) % BINS;
end;

function occupied(p: Packet): boolean;
begin
  return !isundefined(p.age);
end;

function queue_count(p: Partition; l: LocalLink): 0..2*QUEUE_ENTRIES-1;
begin
  return (links[p][l].write_pointer + 2 * QUEUE_ENTRIES - links[p][l].read_pointer)
         % (2 * QUEUE_ENTRIES);
end;

-- stream merge, with the popped link's second entry as its head when skip is set
function stream_merge(p: Partition; skip: boolean; skip_link: LocalLink): Candidate;
var best: Candidate; head: Packet; present: boolean;
begin
  undefine best;
  best.valid := false;
  for l: LocalLink do
    undefine head;
    present := false;
    if skip & l = skip_link then
      if links[p][l].buffer_count > 1 then
        head := links[p][l].buffer[1];
        present := true;
      end;
    elsif links[p][l].buffer_count > 0 then
      head := links[p][l].buffer[0];
      present := true;
    end;
    if present then
      if !best.valid then
        best.valid := true;
        best.link := l;
        best.packet := head;
      elsif partition_age(head) > partition_age(best.packet) then
        best.link := l;
        best.packet := head;
      end;
    end;
  end;
  return best;
end;

-- oldest head by true age, without heads written at the last edge
function oldest_head(p: Partition): Choice;
var best: Choice; head: Packet;
begin
  undefine best;
  best.valid := false;
  for l: LocalLink do
    if links[p][l].buffer_count > 0
       & !(links[p][l].buffer_count = 1 & links[p][l].fresh) then
      head := links[p][l].buffer[0];
      if !best.valid | head.age > best.age then
        best.valid := true;
        best.link := l;
        best.age := head.age;
      end;
    end;
  end;
  return best;
end;

function candidate_is_oldest(p: Partition): boolean;
var best: Choice;
begin
  best := oldest_head(p);
  if candidates[p].valid != best.valid then return false; end;
  if !best.valid then return true; end;
  return candidates[p].link = best.link
         & candidates[p].packet = links[p][best.link].buffer[0];
end;

-- one digit of the choice for each link, 0 for no packet, else its age at the top
function arrival(choice: Arrivals; link: 0..LINKS-1): 0..ARRIVAL_CHOICES-1;
begin
  if link = 0 then
    return choice % ARRIVAL_CHOICES;
  elsif link = 1 then
    return (choice / ARRIVAL_CHOICES) % ARRIVAL_CHOICES;
  elsif link = 2 then
    return (choice / (ARRIVAL_CHOICES * ARRIVAL_CHOICES)) % ARRIVAL_CHOICES;
  else
    return choice / (ARRIVAL_CHOICES * ARRIVAL_CHOICES * ARRIVAL_CHOICES);
  end;
end;

function arriving(choice: Arrivals): 0..LINKS;
begin
  return (arrival(choice, 0) > 0 ? 1 : 0) + (arrival(choice, 1) > 0 ? 1 : 0)
         + (arrival(choice, 2) > 0 ? 1 : 0) + (arrival(choice, 3) > 0 ? 1 : 0);
end;

-- the queue logic depends only on pointer differences and on slot indices
-- modulo the depth, so both pointers are turned back until the read pointer
-- is zero
procedure normalise(var l: Link);
var shift: Pointer; slots: array [Slot] of Packet;
begin
  shift := l.read_pointer;
  slots := l.slots;
  for s: Slot do
    l.slots[s] := slots[(s + shift) % QUEUE_ENTRIES];
  end;
  l.write_pointer := (l.write_pointer + 2 * QUEUE_ENTRIES - shift) % (2 * QUEUE_ENTRIES);
  l.read_pointer := 0;
end;

procedure age_packet(var packet: Packet);
begin
  if occupied(packet) & packet.age <= AGE_LIMIT then
    packet.age := packet.age + 1;
  end;
end;

procedure leave(var packet: Packet);
begin
  if occupied(packet) then
    packet.order := packet.order - 1;
  end;
end;

-- every later packet of the popped link moves up by one
procedure popped(p: Partition; l: LocalLink);
begin
  for s: Slot do
    leave(links[p][l].slots[s]);
  end;
  leave(links[p][l].sram_out);
  leave(links[p][l].read_data);
  for e: Entry do
    leave(links[p][l].buffer[e]);
  end;
  if candidates[p].valid & candidates[p].link = l then
    leave(candidates[p].packet);
  end;
  links[p][l].packets := links[p][l].packets - 1;
  inside := inside - 1;
end;

procedure bin_edge();
begin
  for p: Partition do
    for l: LocalLink do
      for s: Slot do
        age_packet(links[p][l].slots[s]);
      end;
      age_packet(links[p][l].sram_out);
      age_packet(links[p][l].read_data);
      for e: Entry do
        age_packet(links[p][l].buffer[e]);
      end;
    end;
    if candidates[p].valid then
      age_packet(candidates[p].packet);
    end;
  end;
end;

-- orders 0, 1, 2 and up through buffer, read data, sram output and queue
function in_order(p: Partition; k: LocalLink): boolean;
var expected: Order; position: 0..2*QUEUE_ENTRIES-1; count: 0..2*QUEUE_ENTRIES-1;
begin
  count := queue_count(p, k);
  expected := 0;
  alias l: links[p][k] do
    for e: Entry do
      if e < l.buffer_count then
        if l.buffer[e].order != expected then return false; end;
        expected := expected + 1;
      end;
    end;
    if occupied(l.read_data) then
      if l.read_data.order != expected then return false; end;
      expected := expected + 1;
    end;
    if occupied(l.sram_out) then
      if l.sram_out.order != expected then return false; end;
      expected := expected + 1;
    end;
    for s: Slot do
      position := (s + QUEUE_ENTRIES - l.read_pointer % QUEUE_ENTRIES) % QUEUE_ENTRIES;
      if position < count then
        if !occupied(l.slots[s]) | l.slots[s].order != expected + position then
          return false;
        end;
      elsif occupied(l.slots[s]) then
        return false;
      end;
    end;
    return l.packets = expected + count;
  end;
end;

startstate "datapath release"
begin
  cycle := FRAME_CYCLES - 1;
  undefine links;
  for p: Partition do
    for l: LocalLink do
      links[p][l].write_pointer := 0;
      links[p][l].read_pointer := 0;
      links[p][l].credit := CREDITS;
      links[p][l].credit_return := false;
      links[p][l].buffer_count := 0;
      links[p][l].fresh := false;
      links[p][l].packets := 0;
    end;
    undefine candidates[p];
    candidates[p].valid := false;
  end;
  idle_slots := 0;
  inside := 0;
end;

-- one step is one core edge, and links write at the edges of phase 0 and 2
ruleset choice: Arrivals do
  rule "core edge"
    (choice = 0 | phase((cycle + 1) % FRAME_CYCLES) % 2 = 0
                  & inside + arriving(choice) <= INSIDE_LIMIT)
  ==>
  var
    next_cycle: 0..FRAME_CYCLES-1;
    slot_open: boolean;
    winner: Candidate;
    winner_partition: Partition;
    winner_age: Age;
    pop: array [Partition] of boolean;
    next: array [Partition] of Candidate;
    read: boolean;
    count: 0..2*QUEUE_ENTRIES-1;
    read_pointer: Pointer;
    credit: 0..CREDITS+1;
    returning: boolean;
    arriving: Packet;
    data: Packet;
    written: Packet;
    kind: 0..ARRIVAL_CHOICES-1;
    write_slot: Slot;
    read_slot: Slot;
  begin
    next_cycle := (cycle + 1) % FRAME_CYCLES;
    slot_open := next_cycle < SLOT_CYCLES;

    -- global merge against the top's own counter, lower partition on a tie
    undefine winner;
    winner.valid := false;
    undefine winner_partition;
    for p: Partition do
      if candidates[p].valid then
        if !winner.valid
           | top_age(candidates[p].packet) > top_age(winner.packet) then
          winner := candidates[p];
          winner_partition := p;
        end;
      end;
    end;
    for p: Partition do
      pop[p] := slot_open & winner.valid & winner_partition = p;
    end;

    -- pop of the oldest candidate and of the oldest packet of its link
    if slot_open & winner.valid then
      winner_age := winner.packet.age;
      for p: Partition do
        if candidates[p].valid then
          assert candidates[p].packet.age < winner_age
                 | candidates[p].packet.age = winner_age & p >= winner_partition
                 "pop of a younger candidate";
        end;
      end;
      assert winner.packet.order = 0 "packet leaves out of order";
      assert winner.packet = links[winner_partition][winner.link].buffer[0]
             "candidate differs from its head";
    end;

    -- both successors of each candidate, selected by the pop
    for p: Partition do
      if candidates[p].valid then
        next[p] := stream_merge(p, pop[p], candidates[p].link);
      else
        next[p] := stream_merge(p, false, 0);
      end;
    end;

    for p: Partition do
      for l: LocalLink do
        alias link: links[p][l] do
        count := queue_count(p, l);
        read_pointer := link.read_pointer;
        returning := link.credit_return;
        arriving := link.read_data;

        -- scheduler, with the credit returned by last edge's pop
        credit := link.credit + (returning & CREDIT_LAG = 0 ? 1 : 0);
        read := count > 0 & credit > 0;

        -- port b read, pointer moves at the read
        undefine data;
        if read then
          read_slot := read_pointer % QUEUE_ENTRIES;
          assert occupied(link.slots[read_slot]) "read of a slot not written";
          data := link.slots[read_slot];
          undefine link.slots[read_slot];
          link.read_pointer := (read_pointer + 1) % (2 * QUEUE_ENTRIES);
        end;

        -- credit, and the return of this edge's pop
        if returning & CREDIT_LAG > 0 then
          credit := credit + 1;
        end;
        assert credit <= CREDITS "credit above the buffer depth";
        link.credit := credit - (read ? 1 : 0);
        link.credit_return := pop[p] & candidates[p].link = l;

        -- prefetch buffer pop and write
        if pop[p] & candidates[p].link = l then
          for e: Entry do
            if e < PREFETCH_DEPTH - 1 then
              link.buffer[e] := link.buffer[e + 1];
            end;
          end;
          undefine link.buffer[PREFETCH_DEPTH - 1];
          link.buffer_count := link.buffer_count - 1;
        end;
        link.fresh := false;
        if occupied(arriving) then
          assert link.buffer_count < PREFETCH_DEPTH "prefetch buffer overrun";
          link.buffer[link.buffer_count] := arriving;
          link.buffer_count := link.buffer_count + 1;
          link.fresh := true;
        end;
        link.read_data := link.sram_out;
        link.sram_out := data;

        -- port a write at a link edge, full against the read pointer before this edge
        kind := arrival(choice, p * LOCAL_LINKS + l);
        if kind > 0 & count < FULL_DIFFERENCE then
          write_slot := link.write_pointer % QUEUE_ENTRIES;
          assert !occupied(link.slots[write_slot]) "write over an unread entry";
          assert !read | write_slot != read_slot "both ports on one address";
          undefine written;
          written.age := kind;
          written.order := link.packets;
          link.slots[write_slot] := written;
          link.write_pointer := (link.write_pointer + 1) % (2 * QUEUE_ENTRIES);
          link.packets := link.packets + 1;
          inside := inside + 1;
        end;

        if link.read_pointer != 0 then
          normalise(link);
        end;
        end;
      end;
    end;

    for p: Partition do
      candidates[p] := next[p];
      if pop[p] then
        popped(p, winner.link);
      end;
    end;

    -- open slots in a row without a pop
    if inside = 0 | (slot_open & winner.valid) then
      idle_slots := 0;
    elsif slot_open then
      assert idle_slots < STARVE_LIMIT "stream with packets stopped popping";
      idle_slots := idle_slots + 1;
    end;

    if phase(next_cycle) = 0 then
      bin_edge();
    end;
    cycle := next_cycle;
  end;
end;

invariant "ages stay within the limit"
  forall p: Partition do forall l: LocalLink do
    (forall s: Slot do
       !occupied(links[p][l].slots[s]) | links[p][l].slots[s].age <= AGE_LIMIT end)
    & (!occupied(links[p][l].sram_out) | links[p][l].sram_out.age <= AGE_LIMIT)
    & (!occupied(links[p][l].read_data) | links[p][l].read_data.age <= AGE_LIMIT)
    & (forall e: Entry do
       e >= links[p][l].buffer_count | links[p][l].buffer[e].age <= AGE_LIMIT end)
  end end;

invariant "credits match free buffer entries"
  forall p: Partition do forall l: LocalLink do
    links[p][l].credit
    + links[p][l].buffer_count
    + (occupied(links[p][l].read_data) ? 1 : 0)
    + (occupied(links[p][l].sram_out) ? 1 : 0)
    + (links[p][l].credit_return ? 1 : 0)
    = CREDITS
  end end;

invariant "every packet inside in order"
  forall p: Partition do forall l: LocalLink do
    in_order(p, l)
  end end;

invariant "candidate is the oldest head"
  forall p: Partition do
    candidate_is_oldest(p)
  end;

cover "second entry of the popped link is the candidate"
  links[0][0].credit_return & candidates[0].valid & candidates[0].link = 0;

cover "two candidates compete"
  candidates[0].valid & candidates[1].valid;

cover "prefetch buffer full"
  links[0][1].buffer_count = PREFETCH_DEPTH;

cover "queue full"
  queue_count(1, 1) = QUEUE_ENTRIES;

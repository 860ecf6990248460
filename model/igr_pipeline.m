-- Write queue, bank arbitration, descriptor release and read engine, cycle by cycle

const
  BLOCK_COUNT: 3;
  BANK_COUNT: 2;
  MAX_WORDS: 2;
  QUEUE_DEPTH: 2;
  HELD_DEPTH: 2;
  PENDING_DEPTH: 2;
  -- A queued write that has waited this long takes its bank from the read
  WAIT_LIMIT: 4;
  -- No write waits longer than this, by the specification's bound
  WAIT_BOUND: 5;

  -- Rule before the second review: release a descriptor once its last word is written
  EARLY_DESCRIPTOR: false;

type
  block_t: 0 .. BLOCK_COUNT - 1;
  bank_t: 0 .. BANK_COUNT - 1;
  word_t: 0 .. MAX_WORDS - 1;
  length_t: 1 .. MAX_WORDS;
  age_t: 0 .. WAIT_BOUND;

  entry_t: record
    valid: boolean;
    block: block_t;
    word: word_t;
    last: boolean;
    generation: boolean;
    age: age_t;
  end;

  packet_t: record
    block: block_t;
    length: length_t;
    generation: boolean;
  end;

var
  -- Bank contents: the generation of the packet that wrote each word
  memory: array [bank_t] of array [block_t] of boolean;
  written: array [bank_t] of array [block_t] of boolean;

  -- Blocks and their current generation
  allocated: array [block_t] of boolean;
  generation: array [block_t] of boolean;

  -- Packet being written
  writing: boolean;
  current: packet_t;
  next_word: word_t;

  queue: array [0 .. QUEUE_DEPTH - 1] of entry_t;

  -- Descriptors waiting for their words, in packet-end order
  pending: array [0 .. PENDING_DEPTH - 1] of packet_t;
  pending_count: 0 .. PENDING_DEPTH;

  -- Crossbar
  held: array [0 .. HELD_DEPTH - 1] of packet_t;
  held_count: 0 .. HELD_DEPTH;

  -- Read engine
  reading: boolean;
  read_packet: packet_t;
  read_word: word_t;
  read_release: boolean;

function bank_of(b: block_t; w: word_t): bank_t;
begin
  return (b + w) % BANK_COUNT;
end;

function queued(b: block_t; g: boolean): boolean;
begin
  for e: 0 .. QUEUE_DEPTH - 1 do
    if queue[e].valid & queue[e].block = b & queue[e].generation = g then
      return true;
    endif;
  endfor;
  return false;
end;

function last_queued(b: block_t; g: boolean): boolean;
begin
  for e: 0 .. QUEUE_DEPTH - 1 do
    if queue[e].valid & queue[e].block = b & queue[e].generation = g & queue[e].last then
      return true;
    endif;
  endfor;
  return false;
end;

function queue_full(): boolean;
begin
  for e: 0 .. QUEUE_DEPTH - 1 do
    if !queue[e].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- The oldest valid entry, optionally outside one bank; -1 for none
function oldest(skip: boolean; busy: bank_t): -1 .. QUEUE_DEPTH - 1;
var best: -1 .. QUEUE_DEPTH - 1;
begin
  best := -1;
  for e: 0 .. QUEUE_DEPTH - 1 do
    if queue[e].valid & !(skip & bank_of(queue[e].block, queue[e].word) = busy) then
      if best = -1 then
        best := e;
      elsif queue[e].age > queue[best].age then
        best := e;
      endif;
    endif;
  endfor;
  return best;
end;

startstate "reset"
begin
  for k: bank_t do
    for b: block_t do
      memory[k][b] := false;
      written[k][b] := false;
    endfor;
  endfor;
  for b: block_t do
    allocated[b] := false;
    generation[b] := false;
  endfor;
  writing := false;
  undefine current;
  undefine next_word;
  for e: 0 .. QUEUE_DEPTH - 1 do
    undefine queue[e];
    queue[e].valid := false;
  endfor;
  undefine pending;
  pending_count := 0;
  undefine held;
  held_count := 0;
  reading := false;
  undefine read_packet;
  undefine read_word;
  undefine read_release;
end;

-- One core cycle. The inputs of the cycle: whether a packet starts (and its length and block),
-- whether the crossbar starts a read (of which held packet, with or without release), and
-- whether the descriptor link is stalled.
ruleset start: 0 .. MAX_WORDS do
ruleset start_block: block_t do
ruleset request: 0 .. HELD_DEPTH do
ruleset release: boolean do
ruleset stalled: boolean do
  rule "cycle"
    (start = 0 | (!writing & !allocated[start_block] & pending_count < PENDING_DEPTH))
    & (request = 0 | (!reading & request <= held_count))
    & !(start = 0 & start_block != 0)
    & !(request = 0 & release)
  ==>
  var arrive: boolean;
  var arrival: entry_t;
  var read_bank: bank_t;
  var read_now: boolean;
  var pick: -1 .. QUEUE_DEPTH - 1;
  var forced: boolean;
  var slot: -1 .. QUEUE_DEPTH - 1;
  var head: packet_t;
  var done: boolean;
  begin
    -- The crossbar starts a read of a held packet
    if request > 0 then
      reading := true;
      read_packet := held[request - 1];
      read_word := 0;
      read_release := release;
      if release then
        for j: 0 .. HELD_DEPTH - 1 do
          if j >= request - 1 & j < HELD_DEPTH - 1 then
            held[j] := held[j + 1];
          endif;
        endfor;
        undefine held[HELD_DEPTH - 1];
        held_count := held_count - 1;
      endif;
    endif;

    -- The parser delivers one word of the packet being written
    if start > 0 then
      writing := true;
      current.block := start_block;
      current.length := start;
      current.generation := !generation[start_block];
      generation[start_block] := !generation[start_block];
      allocated[start_block] := true;
      next_word := 0;
    endif;
    arrive := writing;
    if arrive then
      arrival.valid := true;
      arrival.block := current.block;
      arrival.word := next_word;
      arrival.last := next_word = current.length - 1;
      arrival.generation := current.generation;
      arrival.age := 0;
    endif;

    -- A read takes its bank; the oldest write outside it goes, unless one is forced
    read_now := reading;
    if reading then
      read_bank := bank_of(read_packet.block, read_word);
      pick := oldest(true, read_bank);
      forced := false;
      if oldest(false, 0) != -1 then
        if queue[oldest(false, 0)].age >= WAIT_LIMIT - 1 | (queue_full() & arrive) then
          pick := oldest(false, 0);
          forced := bank_of(queue[pick].block, queue[pick].word) = read_bank;
        endif;
      endif;
      if forced then
        read_now := false;
      endif;
    else
      pick := oldest(false, 0);
    endif;

    -- The read of this cycle sees what the banks held before it
    if read_now then
      if !written[read_bank][read_packet.block]
         | memory[read_bank][read_packet.block] != read_packet.generation then
        error "a read returned a word that its packet never wrote";
      endif;
      if read_word = read_packet.length - 1 then
        reading := false;
        if read_release then
          allocated[read_packet.block] := false;
        endif;
        undefine read_packet;
        undefine read_word;
        undefine read_release;
      else
        read_word := read_word + 1;
      endif;
    endif;

    -- The chosen write
    if pick != -1 then
      memory[bank_of(queue[pick].block, queue[pick].word)][queue[pick].block] := queue[pick].generation;
      written[bank_of(queue[pick].block, queue[pick].word)][queue[pick].block] := true;
      undefine queue[pick];
      queue[pick].valid := false;
    endif;

    -- Age what stays
    for e: 0 .. QUEUE_DEPTH - 1 do
      if queue[e].valid then
        if queue[e].age = WAIT_BOUND then
          error "a write waited longer than the bound";
        endif;
        queue[e].age := queue[e].age + 1;
      endif;
    endfor;

    -- The arriving word takes a free entry
    if arrive then
      slot := -1;
      for e: 0 .. QUEUE_DEPTH - 1 do
        if slot = -1 & !queue[e].valid then
          slot := e;
        endif;
      endfor;
      if slot = -1 then
        error "the write queue overflowed";
      endif;
      queue[slot] := arrival;
      if arrival.last then
        if pending_count = PENDING_DEPTH then
          error "the descriptor queue overflowed in the model";
        endif;
        pending[pending_count] := current;
        pending_count := pending_count + 1;
        writing := false;
        undefine current;
        undefine next_word;
      else
        next_word := next_word + 1;
      endif;
    endif;

    -- The head descriptor leaves once its packet's words are all written
    if pending_count > 0 & !stalled & held_count < HELD_DEPTH then
      head := pending[0];
      if EARLY_DESCRIPTOR then
        done := !last_queued(head.block, head.generation);
      else
        done := !queued(head.block, head.generation);
      endif;
      if done then
        held[held_count] := head;
        held_count := held_count + 1;
        for j: 0 .. PENDING_DEPTH - 1 do
          if j < PENDING_DEPTH - 1 then
            pending[j] := pending[j + 1];
          endif;
        endfor;
        undefine pending[PENDING_DEPTH - 1];
        pending_count := pending_count - 1;
      endif;
    endif;
  end;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

invariant "a held packet is allocated"
  forall j: 0 .. HELD_DEPTH - 1 do
    j < held_count -> allocated[held[j].block]
  endforall;

liveness "every queued write is eventually done"
  forall e: 0 .. QUEUE_DEPTH - 1 do !queue[e].valid endforall;

liveness "every descriptor eventually reaches the crossbar"
  pending_count = 0;

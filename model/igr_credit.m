-- Block, credit, descriptor and read protocol of one partition

const
  VL_COUNT: 2;
  BLOCK_COUNT: 5;
  MTU_CREDITS: 2;
  POOL_CAP: 1;
  MODULUS: 12;
  HALF: 6;
  READ_CREDITS: 1;
  DESC_DEPTH: 1;
  LINK_DEPTH: 2;
  TAGS: 2;

  -- Rules before the second review, for showing their counterexamples
  EARLY_LIMIT: false;
  NO_RESERVE: false;

  -- Only this VL ever has a packet to send; the others stay idle
  ACTIVE_VL: 1;

type
  vl_t: 0 .. VL_COUNT - 1;
  block_t: scalarset(BLOCK_COUNT);
  count_t: 0 .. BLOCK_COUNT;
  modular_t: 0 .. MODULUS - 1;
  credit_t: 1 .. MTU_CREDITS;
  tag_t: 0 .. TAGS - 1;

  link_kind_t: enum { DATA, FLOW };
  link_message_t: record
    kind: link_kind_t;
    vl: vl_t;
    credits: credit_t;
    fctbs: modular_t;
    tag: tag_t;
  end;

  block_state_t: record
    used: boolean;
    vl: vl_t;
    tag: tag_t;
  end;

  descriptor_t: record
    block: block_t;
    vl: vl_t;
    tag: tag_t;
  end;

  request_t: record
    block: block_t;
    vl: vl_t;
    tag: tag_t;
    release: boolean;
    data: tag_t;
  end;

var
  -- Link partner
  sent: array [vl_t] of modular_t;
  limit: array [vl_t] of modular_t;
  limit_known: array [vl_t] of boolean;
  waiting: array [vl_t] of boolean;
  next_tag: tag_t;

  -- Lanes, in order
  link: array [0 .. LINK_DEPTH - 1] of link_message_t;
  link_count: 0 .. LINK_DEPTH;

  -- Receiver
  abr: array [vl_t] of modular_t;
  granted: array [vl_t] of count_t;
  in_use: array [vl_t] of count_t;
  fc_seen: array [vl_t] of boolean;
  pool: count_t;
  owner: vl_t;
  owned: boolean;
  blocks: array [block_t] of block_state_t;
  port_ready: boolean;

  -- Descriptor queue and crossbar
  descq: array [0 .. DESC_DEPTH - 1] of descriptor_t;
  descq_count: 0 .. DESC_DEPTH;
  held: array [0 .. DESC_DEPTH - 1] of descriptor_t;
  held_count: 0 .. DESC_DEPTH;
  read_credits: 0 .. READ_CREDITS;
  request: request_t;
  request_full: boolean;
  response: request_t;
  response_full: boolean;

function reserve(): count_t;
begin
  if NO_RESERVE then
    return 0;
  endif;
  return MTU_CREDITS;
end;

function pool_size(): count_t;
begin
  return BLOCK_COUNT - VL_COUNT * reserve();
end;

function modular_add(a: modular_t; b: count_t): modular_t;
begin
  return (a + b) % MODULUS;
end;

-- Credits the partner may still spend on a VL, by the modulo compare
function partner_credits(v: vl_t): count_t;
var d: 0 .. MODULUS - 1;
begin
  if !limit_known[v] then
    return 0;
  endif;
  d := (limit[v] + MODULUS - sent[v]) % MODULUS;
  if d >= HALF then
    return 0;
  endif;
  if d > BLOCK_COUNT then
    error "partner holds more credits than the buffer has blocks";
  endif;
  return d;
end;

function above_reserve(v: vl_t): count_t;
begin
  if granted[v] + in_use[v] > reserve() then
    return granted[v] + in_use[v] - reserve();
  endif;
  return 0;
end;

function free_blocks(): count_t;
var n: count_t;
begin
  n := 0;
  for b: block_t do
    if !blocks[b].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function blocks_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0 .. LINK_DEPTH - 1 do
    if i < link_count & link[i].kind = DATA then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function partner_total(): count_t;
var n: 0 .. 2 * BLOCK_COUNT;
begin
  n := 0;
  for v: vl_t do
    n := n + partner_credits(v);
  endfor;
  if n > BLOCK_COUNT then
    return BLOCK_COUNT;
  endif;
  return n;
end;

function partner_overcommitted(): boolean;
var n: 0 .. 4 * BLOCK_COUNT;
begin
  n := blocks_in_flight() + BLOCK_COUNT - free_blocks();
  for v: vl_t do
    n := n + partner_credits(v);
  endfor;
  return n > BLOCK_COUNT;
end;

function entitlement_total(): 0 .. 4 * BLOCK_COUNT;
var n: 0 .. 4 * BLOCK_COUNT;
begin
  n := 0;
  for v: vl_t do
    n := n + granted[v] + in_use[v];
  endfor;
  return n;
end;

function in_use_total(): count_t;
var n: count_t;
begin
  n := 0;
  for v: vl_t do
    n := n + in_use[v];
  endfor;
  return n;
end;

function above_total(): 0 .. 4 * BLOCK_COUNT;
var n: 0 .. 4 * BLOCK_COUNT;
begin
  n := 0;
  for v: vl_t do
    n := n + above_reserve(v);
  endfor;
  return n;
end;

procedure pool_recompute(v: vl_t; before: count_t);
var after: count_t;
begin
  after := above_reserve(v);
  pool := pool + before - after;
  if owned & owner = v & after = 0 then
    owned := false;
  endif;
end;

procedure link_push(m: link_message_t);
begin
  link[link_count] := m;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i: 0 .. LINK_DEPTH - 2 do
    link[i] := link[i + 1];
  endfor;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

procedure free_block(b: block_t);
var before: count_t;
var v: vl_t;
begin
  v := blocks[b].vl;
  before := above_reserve(v);
  in_use[v] := in_use[v] - 1;
  undefine blocks[b];
  blocks[b].used := false;
  pool_recompute(v, before);
end;

procedure receiver_reset();
begin
  for v: vl_t do
    abr[v] := 0;
    granted[v] := 0;
    in_use[v] := 0;
    fc_seen[v] := false;
  endfor;
  for b: block_t do
    undefine blocks[b];
    blocks[b].used := false;
  endfor;
  pool := pool_size();
  owned := false;
  undefine owner;
  undefine descq;
  descq_count := 0;
  undefine request;
  request_full := false;
  undefine response;
  response_full := false;
end;

startstate "reset"
begin
  for v: vl_t do
    sent[v] := 0;
    undefine limit[v];
    limit_known[v] := false;
    waiting[v] := false;
  endfor;
  next_tag := 0;
  undefine link;
  link_count := 0;
  receiver_reset();
  port_ready := false;
  undefine held;
  held_count := 0;
  read_credits := READ_CREDITS;
end;

-- Partner: a packet becomes ready on the active VL
rule "packet ready"
  !waiting[ACTIVE_VL]
==>
begin
  waiting[ACTIVE_VL] := true;
end;

-- Partner: send the packet, k credits, only within its credit limit
ruleset k: credit_t do
  rule "send packet"
    waiting[ACTIVE_VL] & link_count < LINK_DEPTH & partner_credits(ACTIVE_VL) >= k
  ==>
  var m: link_message_t;
  begin
    m.kind := DATA;
    m.vl := ACTIVE_VL;
    m.credits := k;
    m.fctbs := 0;
    m.tag := next_tag;
    link_push(m);
    sent[ACTIVE_VL] := modular_add(sent[ACTIVE_VL], k);
    next_tag := (next_tag + 1) % TAGS;
    waiting[ACTIVE_VL] := false;
  end;
endruleset;

-- Partner: a flow-control packet with its FCTBS
ruleset v: vl_t do
  rule "send flow control"
    link_count < LINK_DEPTH
  ==>
  var m: link_message_t;
  begin
    m.kind := FLOW;
    m.vl := v;
    m.credits := 1;
    m.fctbs := sent[v];
    m.tag := 0;
    link_push(m);
  end;
endruleset;

-- Lanes: a packet is cut short on the way and arrives with one credit's worth
rule "truncate packet"
  link_count > 0 & link[0].kind = DATA & link[0].credits > 1
==>
begin
  link[0].credits := 1;
end;

-- Receiver: a data packet arrives and takes a free block; k and m are counted from what arrived
ruleset chosen: block_t do
  rule "receive packet"
    link_count > 0 & link[0].kind = DATA & !blocks[chosen].used
  ==>
  var v: vl_t;
  var before: count_t;
  var k: count_t;
  begin
    v := link[0].vl;
    k := link[0].credits;
    before := above_reserve(v);
    abr[v] := modular_add(abr[v], k);
    if granted[v] >= k then
      granted[v] := granted[v] - k;
    else
      granted[v] := 0;
    endif;
    blocks[chosen].used := true;
    blocks[chosen].vl := v;
    blocks[chosen].tag := link[0].tag;
    in_use[v] := in_use[v] + 1;
    pool_recompute(v, before);
    -- A full descriptor queue drops the packet and frees its block
    if descq_count < DESC_DEPTH then
      descq[descq_count].block := chosen;
      descq[descq_count].vl := v;
      descq[descq_count].tag := link[0].tag;
      descq_count := descq_count + 1;
    else
      free_block(chosen);
    endif;
    link_pop();
  end;
endruleset;

-- Receiver: a packet that finds no free block had no credit
rule "no block"
  link_count > 0 & link[0].kind = DATA & free_blocks() = 0
==>
begin
  error "a credited packet found no free block";
end;

-- Receiver: a flow-control packet sets ABR
rule "receive flow control"
  link_count > 0 & link[0].kind = FLOW
==>
begin
  abr[link[0].vl] := link[0].fctbs;
  fc_seen[link[0].vl] := true;
  link_pop();
end;

-- Receiver: the allocation loop grants one VL per step
ruleset v: vl_t do
  rule "grant"
    (fc_seen[v] | EARLY_LIMIT) & port_ready
  ==>
  var before: count_t;
  var step: count_t;
  begin
    before := above_reserve(v);
    if granted[v] + in_use[v] < reserve() then
      granted[v] := reserve() - in_use[v];
    elsif pool > 0 & (!owned | owner = v) & before < POOL_CAP & granted[v] < MTU_CREDITS then
      step := 1;
      granted[v] := granted[v] + step;
      pool := pool - step;
      owned := true;
      owner := v;
      if granted[v] >= MTU_CREDITS | above_reserve(v) >= POOL_CAP then
        owned := false;
        undefine owner;
      endif;
    endif;
  end;
endruleset;

-- Credit output: the partner takes the limit ABR + G
ruleset v: vl_t do
  rule "credit limit"
    (fc_seen[v] | EARLY_LIMIT) & port_ready
    & !(limit_known[v] & limit[v] = modular_add(abr[v], granted[v]))
  ==>
  begin
    limit[v] := modular_add(abr[v], granted[v]);
    limit_known[v] := true;
  end;
endruleset;

-- Descriptor link to the crossbar
rule "descriptor"
  port_ready & descq_count > 0 & held_count < DESC_DEPTH
==>
begin
  held[held_count] := descq[0];
  held_count := held_count + 1;
  for i: 0 .. DESC_DEPTH - 1 do
    if i < DESC_DEPTH - 1 then
      descq[i] := descq[i + 1];
    endif;
  endfor;
  undefine descq[DESC_DEPTH - 1];
  descq_count := descq_count - 1;
end;

-- Crossbar: read a held packet, with or without release
ruleset i: 0 .. DESC_DEPTH - 1 do
  ruleset release: boolean do
    rule "read request"
      port_ready & i < held_count & read_credits > 0 & !request_full
    ==>
    begin
      request.block := held[i].block;
      request.vl := held[i].vl;
      request.tag := held[i].tag;
      request.release := release;
      request.data := held[i].tag;
      request_full := true;
      read_credits := read_credits - 1;
      if release then
        for j: 0 .. DESC_DEPTH - 1 do
          if j >= i & j < DESC_DEPTH - 1 then
            held[j] := held[j + 1];
          endif;
        endfor;
        undefine held[DESC_DEPTH - 1];
        held_count := held_count - 1;
      endif;
    end;
  endruleset;
endruleset;

-- Receiver: serve a read; the release frees the block
rule "serve read"
  request_full & !response_full
==>
var b: block_t;
begin
  b := request.block;
  if !blocks[b].used then
    error "read of a block that is not allocated";
  endif;
  response := request;
  response.data := blocks[b].tag;
  response_full := true;
  if request.release then
    free_block(b);
  endif;
  undefine request;
  request_full := false;
end;

-- Crossbar: a response returns its read credit
rule "read response"
  response_full
==>
begin
  if read_credits = READ_CREDITS then
    error "a response that no request is waiting for";
  endif;
  if response.data != response.tag then
    error "read data belong to another packet";
  endif;
  read_credits := read_credits + 1;
  undefine response;
  response_full := false;
end;

-- Core reset of the receiver alone; packets on the lanes are lost
rule "core reset"
  true
==>
begin
  receiver_reset();
  undefine link;
  link_count := 0;
  port_ready := false;
end;

-- Port ready rises; the crossbar holds its credits and no old descriptor
rule "port ready"
  !port_ready
==>
begin
  port_ready := true;
  undefine held;
  held_count := 0;
  read_credits := READ_CREDITS;
end;

invariant "credits held plus blocks in use within the buffer"
  !partner_overcommitted();

invariant "receiver entitlement within the buffer"
  entitlement_total() <= BLOCK_COUNT;

invariant "block count matches the VL counters"
  in_use_total() = BLOCK_COUNT - free_blocks();

invariant "pool count is the free share"
  pool + above_total() = pool_size();

liveness "the active VL can always send a maximum packet"
  partner_credits(ACTIVE_VL) >= MTU_CREDITS;

-- SIZES

const
  TWO_HOSTS: false;           -- make model checks both sizes
  PINGS: 3;                   -- pings 0 to 2
  ROWS: 3;                    -- rows per slot
  PACKET_ROWS: 2;             -- range samples per packet
  QUEUE_DEPTH: 2;
  HOSTS: 2;
  RESEND_HOST: 0;             -- host A sends resends and polls, host B polls
  HOST_REQUESTS: 3;           -- new datagrams of host A
  POLL_REQUESTS: 1;           -- new datagrams of host B
  HOST_ENTRIES: 2;            -- host table
  REPEAT_WINDOW: 3;           -- s is a repeat if 0 <= L - s < REPEAT_WINDOW
  REQUEST_SLOTS: 2;           -- datagrams in flight to the device, in any order
  HOSTS_RESEND: 1;            -- the one resend choice of host A with two hosts
  REPLY_SLOTS: 1;             -- datagrams in flight to the hosts
  FLAGGED_PING: 1;            -- the one ping that can turn invalid

-- FAULTS

-- make model-bugs sets exactly one of these to show that a property can fail.
  FAULT_NO_PING_RECHECK: false;
  FAULT_LIVE_HEADER: false;
  FAULT_EARLY_COMPLETION: false;
  FAULT_REEXECUTE: false;
  FAULT_WAIT_FOR_ROWS: false;
  FAULT_ONE_HOST: false;      -- only the stored reply's host and number are a repeat
  FAULT_EQUAL_ONLY: false;    -- only s = L is a repeat
  FAULT_SMALL_TABLE: false;   -- one table entry for two hosts

-- TYPES

type
  ping_t: 0..PINGS;
  slot_t: 0..1;
  row_t: 0..ROWS - 1;
  mark_t: 0..ROWS;
  count_t: 1..ROWS;
  fill_t: 0..PACKET_ROWS;
  packet_index: 0..PACKET_ROWS - 1;
  host_t: 0..HOSTS - 1;
  seq_t: 0..HOST_REQUESTS - 1;
  request_id: 0..HOST_REQUESTS + POLL_REQUESTS - 1;
  issued_t: 0..HOST_REQUESTS;
  entry_index: 0..HOST_ENTRIES - 1;
  choice_t: 0..9;             -- 0 to 8 resend spans, 9 a status poll
  queue_index: 0..QUEUE_DEPTH - 1;
  queue_count: 0..QUEUE_DEPTH;
  request_index: 0..REQUEST_SLOTS - 1;
  request_count: 0..REQUEST_SLOTS;
  reply_index: 0..REPLY_SLOTS - 1;
  reply_count: 0..REPLY_SLOTS;
  span_index: 0..2;

  slot_state: enum { EMPTY, WRITING, COMPLETE };
  outcome: enum { ACCEPTED, NOT_HELD, NOT_WRITTEN, PAST_RANGE, MALFORMED, QUEUE_FULL,
                   POLLED, REPEATED };
  request_kind: enum { RESEND, POLL };
  output_kind: enum { RESENT_PACKET, RESEND_DONE, RESEND_STOPPED };
  engine_phase: enum { READING, STOPPED };
  host_phase: enum { HOST_IDLE, HOST_WAITING };

  -- sync stands for every header field fixed at the ping sync (PPS time
  -- stamp, transmit offset remainders); invalid for the flags that a ping
  -- can still gain while it is written.
  header_t: record
    sync: ping_t;
    invalid: boolean;
  end;

  slot_entry: record
    state: slot_state;
    ping: ping_t;
    mark: mark_t;
    header: header_t;
  end;

  request_t: record
    id: request_id;           -- ghost
    host: host_t;
    seq: seq_t;
    kind: request_kind;
    ping: ping_t;
    first: row_t;
    count: count_t;
  end;

  reply_t: record
    id: request_id;           -- ghost
    host: host_t;
    seq: seq_t;
    result: outcome;
  end;

  host_entry: record
    valid: boolean;
    host: host_t;
    last: seq_t;
  end;

  host_record: record
    phase: host_phase;
    request: request_t;
    issued: issued_t;
  end;

  queue_entry: record
    id: request_id;
    ping: ping_t;
    first: row_t;
    count: count_t;
  end;

  output_entry: record
    kind: output_kind;
    id: request_id;
    ping: ping_t;
    first: row_t;
    fill: fill_t;
    data: array [packet_index] of ping_t;
    header: header_t;
    resume: mark_t;
  end;

-- STATE

var
  -- live writer and slot table
  writer_ping: ping_t;        -- PINGS once every ping is written
  writer_active: boolean;
  writer_row: mark_t;
  writer_window: count_t;
  slots: array [slot_t] of slot_entry;
  memory: array [slot_t] of array [row_t] of ping_t;
  live_pending: boolean;

  -- hosts and network
  hosts: array [host_t] of host_record;
  to_device: array [request_index] of request_t;
  to_device_count: request_count;
  to_host: array [reply_index] of reply_t;
  to_host_count: reply_count;

  -- control path
  table: array [entry_index] of host_entry;
  recent: entry_index;        -- entry of the last executed datagram
  stored_reply: reply_t;

  -- resend queue and engine
  queue: array [queue_index] of queue_entry;
  queue_size: queue_count;
  phase: engine_phase;
  engine_row: mark_t;
  resume_row: mark_t;
  buffer_fill: fill_t;
  buffer_first: row_t;
  buffer_data: array [packet_index] of ping_t;
  buffer_header: header_t;
  output: output_entry;
  output_full: boolean;

  -- ghosts for the checks
  ping_invalid: array [0..PINGS - 1] of boolean;
  executed: array [request_id] of boolean;
  result_of: array [request_id] of outcome;
  accepted: array [request_id] of boolean;
  completed: array [request_id] of boolean;
  sent_next: array [request_id] of mark_t;

-- HELPERS

function slot_of(ping: ping_t): slot_t;
begin
  return ping % 2;
end;

function span_end(entry: queue_entry): mark_t;
begin
  return entry.first + entry.count;
end;

-- A read of a held ping's row that is not yet written.
function waits_for_writer(): boolean;
var s: slot_t;
begin
  s := slot_of(queue[0].ping);
  return slots[s].state != EMPTY & slots[s].ping = queue[0].ping
         & engine_row >= slots[s].mark;
end;

procedure clear_output();
begin
  undefine output;
  output_full := false;
end;

procedure pop_queue();
begin
  for i: queue_index do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_size := queue_size - 1;
  phase := READING;
  undefine resume_row;
  if queue_size = 0 then
    undefine engine_row;
  else
    engine_row := queue[0].first;
  end;
end;

procedure push_reply(reply: reply_t);
begin
  to_host[to_host_count] := reply;
  to_host_count := to_host_count + 1;
end;

-- HOST RECEIVE CHECKS

-- Ownership, data and order are judged here, where a resend answer reaches
-- the host.
procedure host_receives(entry: output_entry);
begin
  if !accepted[entry.id] | completed[entry.id] then
    error "resend answer for a request that is not active";
  end;

  switch entry.kind
  case RESENT_PACKET:
    if entry.first != sent_next[entry.id] then
      error "order: resent rows out of order";
    end;
    for i: packet_index do
      if i < entry.fill then
        if entry.data[i] != entry.ping then
          error "ownership: resent row written by another ping";
        end;
      end;
    end;
    if entry.header.sync != entry.ping then
      error "data: resent header from another ping";
    end;
    if entry.header.invalid & !ping_invalid[entry.ping] then
      error "data: resent header flags a valid ping invalid";
    end;
    cover "truncated packet resent" entry.fill < PACKET_ROWS;
    cover "invalid ping resent" entry.header.invalid;
    sent_next[entry.id] := entry.first + entry.fill;

  case RESEND_DONE:
    if sent_next[entry.id] != entry.resume then
      error "order: resend done before all of its rows";
    end;
    completed[entry.id] := true;

  case RESEND_STOPPED:
    if sent_next[entry.id] != entry.resume then
      error "order: stop report does not match the rows sent";
    end;
    completed[entry.id] := true;
  end;

  if entry.kind != RESENT_PACKET then
    for j: request_id do
      if j < entry.id & accepted[j] & !completed[j] then
        error "order: resend answers out of request order";
      end;
    end;
  end;
end;

-- INITIAL STATE

procedure initialise();
begin
  writer_ping := 0;
  writer_active := false;
  undefine writer_row;
  undefine writer_window;
  for s: slot_t do
    slots[s].state := EMPTY;
    undefine slots[s].ping;
    slots[s].mark := 0;
    undefine slots[s].header;
  end;
  undefine memory;
  live_pending := false;

  for h: host_t do
    hosts[h].phase := HOST_IDLE;
    undefine hosts[h].request;
    hosts[h].issued := 0;
  end;
  undefine to_device;
  to_device_count := 0;
  undefine to_host;
  to_host_count := 0;

  for e: entry_index do
    table[e].valid := false;
    undefine table[e].host;
    undefine table[e].last;
  end;
  undefine recent;
  undefine stored_reply;

  undefine queue;
  queue_size := 0;
  phase := READING;
  undefine engine_row;
  undefine resume_row;
  buffer_fill := 0;
  undefine buffer_first;
  undefine buffer_data;
  undefine buffer_header;
  clear_output();

  for p: 0..PINGS - 1 do
    ping_invalid[p] := false;
  end;
  for j: request_id do
    executed[j] := false;
    undefine result_of[j];
    accepted[j] := false;
    completed[j] := false;
    undefine sent_next[j];
  end;
end;

-- START

startstate
begin
  initialise();
end;

-- LIVE WRITER

-- The slot is claimed at the ping sync, before any row of the new ping is
-- written, so the old ping is not held from that point on.
ruleset window: count_t do
  rule "ping sync"
    !writer_active & writer_ping < PINGS & window >= PACKET_ROWS
    & (!TWO_HOSTS | window = ROWS)
  ==>
  var s: slot_t;
  begin
    s := slot_of(writer_ping);
    slots[s].state := WRITING;
    slots[s].ping := writer_ping;
    slots[s].mark := 0;
    slots[s].header.sync := writer_ping;
    slots[s].header.invalid := false;
    writer_active := true;
    writer_row := 0;
    writer_window := window;
  end;
end;

rule "row written"
  writer_active & writer_row < writer_window
==>
var s: slot_t;
begin
  s := slot_of(writer_ping);
  memory[s][writer_row] := writer_ping;
  writer_row := writer_row + 1;
  slots[s].mark := writer_row;
  if writer_row % PACKET_ROWS = 0 | writer_row = writer_window then
    live_pending := true;
  end;
end;

-- Only ping 1 can be flagged, which keeps the state space small. It is the
-- ping that is live while ping 0 is resent and held while ping 2 is written.
rule "ping flagged invalid"
  writer_active & writer_ping = FLAGGED_PING & !ping_invalid[writer_ping] & !TWO_HOSTS
==>
begin
  ping_invalid[writer_ping] := true;
  slots[slot_of(writer_ping)].header.invalid := true;
end;

rule "ping end"
  writer_active & writer_row = writer_window
==>
begin
  slots[slot_of(writer_ping)].state := COMPLETE;
  writer_active := false;
  writer_ping := writer_ping + 1;
  undefine writer_row;
  undefine writer_window;
end;

-- HOSTS

-- Spans the host asks for: the whole slot, with a short last packet, the
-- short packet alone, and one that does not start on a packet boundary.
function span_first(span: span_index): row_t;
begin
  switch span
  case 0: return 0;
  case 1: return PACKET_ROWS;
  else return 1;
  end;
end;

function span_count(span: span_index): count_t;
begin
  switch span
  case 0: return ROWS;
  case 1: return ROWS - PACKET_ROWS;
  else return PACKET_ROWS;
  end;
end;

-- With one host the network keeps order and the host sends resends only. With
-- two hosts it reorders, and host A has one resend span and a status poll.
function requests_of(h: host_t): issued_t;
begin
  if h = RESEND_HOST then
    return HOST_REQUESTS;
  end;
  return TWO_HOSTS ? POLL_REQUESTS : 0;
end;

function slots_in_use(): request_count;
begin
  return TWO_HOSTS ? REQUEST_SLOTS : 1;
end;

function allowed(h: host_t; choice: choice_t): boolean;
begin
  if h != RESEND_HOST then
    return choice = 9;
  end;
  return TWO_HOSTS ? (choice = HOSTS_RESEND | choice = 9) : choice < 9;
end;

function id_of(h: host_t; seq: seq_t): request_id;
begin
  if h = RESEND_HOST then
    return seq;
  end;
  return HOST_REQUESTS + seq;
end;

procedure send_to_device(request: request_t);
begin
  to_device[to_device_count] := request;
  to_device_count := to_device_count + 1;
end;

ruleset h: host_t; choice: choice_t do
  rule "host sends datagram"
    hosts[h].phase = HOST_IDLE & hosts[h].issued < requests_of(h)
    & to_device_count < slots_in_use() & allowed(h, choice)
  ==>
  begin
    alias host: hosts[h] do
      host.request.id := id_of(h, host.issued);
      host.request.host := h;
      host.request.seq := host.issued;
      if choice = 9 then
        host.request.kind := POLL;
        undefine host.request.ping;
        undefine host.request.first;
        undefine host.request.count;
      else
        host.request.kind := RESEND;
        host.request.ping := choice / 3;
        host.request.first := span_first(choice % 3);
        host.request.count := span_count(choice % 3);
      end;
      send_to_device(host.request);
      host.issued := host.issued + 1;
      host.phase := HOST_WAITING;
    end;
  end;
end;

ruleset h: host_t do
  rule "host times out and sends again"
    hosts[h].phase = HOST_WAITING & to_device_count < slots_in_use()
  ==>
  begin
    send_to_device(hosts[h].request);
  end;
end;

-- A reply names its host and sequence number. The host takes the one for its
-- datagram in flight and drops a late copy for an earlier one, which must
-- still be the reply of that datagram or a repeat notice.
ruleset i: reply_index do
  rule "host receives reply"
    i < to_host_count
  ==>
  var reply: reply_t;
  begin
    reply := to_host[i];
    for j: reply_index do
      if j >= i & j < REPLY_SLOTS - 1 then
        to_host[j] := to_host[j + 1];
      end;
    end;
    undefine to_host[REPLY_SLOTS - 1];
    to_host_count := to_host_count - 1;

    alias host: hosts[reply.host] do
      if reply.seq >= host.issued then
        error "reply for a datagram the host has not sent";
      end;
      if reply.id != id_of(reply.host, reply.seq) then
        error "reply matched to another request";
      end;
      if !executed[reply.id] then
        error "reply for a datagram that was never executed";
      end;
      if reply.result != REPEATED & reply.result != result_of[reply.id] then
        error "repeated request answered with a different reply";
      end;

      if host.phase = HOST_WAITING & reply.seq = host.request.seq then
        cover "hosts: host learns of a repeat from status 6" reply.result = REPEATED;
        host.phase := HOST_IDLE;
        undefine host.request;
      else
        cover "host drops a late reply" true;
      end;
    end;
  end;
end;

-- NETWORK LOSS

ruleset i: request_index do
  rule "request lost"
    i < to_device_count
  ==>
  begin
    for j: request_index do
      if j >= i & j < REQUEST_SLOTS - 1 then
        to_device[j] := to_device[j + 1];
      end;
    end;
    undefine to_device[REQUEST_SLOTS - 1];
    to_device_count := to_device_count - 1;
  end;
end;

ruleset i: reply_index do
  rule "reply lost"
    i < to_host_count
  ==>
  begin
    for j: reply_index do
      if j >= i & j < REPLY_SLOTS - 1 then
        to_host[j] := to_host[j + 1];
      end;
    end;
    undefine to_host[REPLY_SLOTS - 1];
    to_host_count := to_host_count - 1;
  end;
end;

-- CONTROL PATH

function table_hit(request: request_t): boolean;
begin
  for e: entry_index do
    if table[e].valid & table[e].host = request.host then
      return true;
    end;
  end;
  return false;
end;

function table_entry(request: request_t): entry_index;
begin
  for e: entry_index do
    if table[e].valid & table[e].host = request.host then
      return e;
    end;
  end;
  error "no table entry for the host";
end;

-- A host not in the table takes a free entry, else the least recently
-- executed one.
function victim(): entry_index;
begin
  if FAULT_SMALL_TABLE then
    return 0;
  end;
  for e: entry_index do
    if !table[e].valid then
      return e;
    end;
  end;
  return (recent + 1) % HOST_ENTRIES;
end;

function is_repeat(request: request_t): boolean;
var last: seq_t;
begin
  if FAULT_REEXECUTE then
    return false;
  end;
  if FAULT_ONE_HOST then
    return !isundefined(stored_reply.id) & stored_reply.host = request.host
           & stored_reply.seq = request.seq;
  end;
  if !table_hit(request) then
    return false;
  end;
  last := table[table_entry(request)].last;
  if FAULT_EQUAL_ONLY then
    return request.seq = last;
  end;
  return request.seq <= last & last - request.seq < REPEAT_WINDOW;
end;

-- Checks in this order, so a request gets the first reason that applies.
function resend_result(request: request_t): outcome;
var s: slot_t;
begin
  s := slot_of(request.ping);
  if request.first % PACKET_ROWS != 0 then
    return MALFORMED;
  elsif request.first + request.count > ROWS then
    return PAST_RANGE;
  elsif slots[s].state = EMPTY | slots[s].ping != request.ping then
    return NOT_HELD;
  elsif request.first + request.count > slots[s].mark & slots[s].state = COMPLETE then
    return PAST_RANGE;
  elsif request.first + request.count > slots[s].mark
        & !FAULT_WAIT_FOR_ROWS then
    return NOT_WRITTEN;
  elsif queue_size = QUEUE_DEPTH then
    return QUEUE_FULL;
  else
    return ACCEPTED;
  end;
end;

ruleset i: request_index do
  rule "device receives request"
    i < to_device_count & to_host_count < REPLY_SLOTS
  ==>
  var request: request_t;
      reply: reply_t;
      s: slot_t;
      e: entry_index;
  begin
    request := to_device[i];
    for j: request_index do
      if j >= i & j < REQUEST_SLOTS - 1 then
        to_device[j] := to_device[j + 1];
      end;
    end;
    undefine to_device[REQUEST_SLOTS - 1];
    to_device_count := to_device_count - 1;

    reply.id := request.id;
    reply.host := request.host;
    reply.seq := request.seq;

    if is_repeat(request) then
      if !isundefined(stored_reply.id) & stored_reply.host = request.host
         & stored_reply.seq = request.seq then
        cover "repeat answered from the store" true;
        push_reply(stored_reply);
      else
        cover "hosts: repeat answered with status 6" true;
        cover "hosts: repeat behind the host's last number" request.seq != table[table_entry(request)].last;
        cover "hosts: repeat after another host's datagram" stored_reply.host != request.host;
        reply.result := REPEATED;
        push_reply(reply);
      end;
    else
      if executed[request.id] then
        error "replay: request executed twice";
      end;
      executed[request.id] := true;

      if request.kind = POLL then
        reply.result := POLLED;
      else
        s := slot_of(request.ping);
        reply.result := resend_result(request);
        if reply.result = ACCEPTED then
          queue[queue_size].id := request.id;
          queue[queue_size].ping := request.ping;
          queue[queue_size].first := request.first;
          queue[queue_size].count := request.count;
          if queue_size = 0 then
            engine_row := request.first;
          end;
          queue_size := queue_size + 1;
          accepted[request.id] := true;
          sent_next[request.id] := request.first;
        end;

        cover "refused, ping not held" reply.result = NOT_HELD;
        cover "refused, span not written" reply.result = NOT_WRITTEN;
        cover "refused, past the stored range" reply.result = PAST_RANGE;
        cover "refused, malformed" reply.result = MALFORMED;
        cover "refused, queue full" reply.result = QUEUE_FULL;
        cover "accepted behind another resend" reply.result = ACCEPTED & queue_size = QUEUE_DEPTH;
        cover "accepted for the ping being written" reply.result = ACCEPTED & slots[s].state = WRITING;
      end;
      result_of[request.id] := reply.result;

      if table_hit(request) & !FAULT_SMALL_TABLE then
        e := table_entry(request);
      else
        e := victim();
      end;
      table[e].valid := true;
      table[e].host := request.host;
      table[e].last := request.seq;
      recent := e;
      stored_reply := reply;
      push_reply(reply);
    end;
  end;
end;

-- RESEND ENGINE

-- One row read through the arbiter, which compares the slot's ping number
-- and written-row mark with the request for every row.
rule "resend reads row"
  queue_size > 0 & phase = READING
  & engine_row < span_end(queue[0]) & buffer_fill < PACKET_ROWS
  & !(FAULT_WAIT_FOR_ROWS & waits_for_writer())
==>
var s: slot_t;
    held: boolean;
    written: boolean;
begin
  alias head: queue[0] do
    s := slot_of(head.ping);
    held := slots[s].state != EMPTY & slots[s].ping = head.ping;
    written := engine_row < slots[s].mark;
    if FAULT_NO_PING_RECHECK then
      held := true;
    end;

    if held & written then
      if buffer_fill = 0 then
        buffer_first := engine_row;
        if FAULT_LIVE_HEADER & writer_active then
          buffer_header.sync := writer_ping;
          buffer_header.invalid := ping_invalid[writer_ping];
        else
          buffer_header := slots[s].header;
        end;
        if buffer_header.invalid != ping_invalid[head.ping] then
          error "data: resent invalid flag differs from the ping's own";
        end;
      end;
      buffer_data[buffer_fill] := memory[s][engine_row];
      buffer_fill := buffer_fill + 1;
      engine_row := engine_row + 1;
    else
      -- Overtaken or not held. The partial packet is dropped, so the host
      -- resumes from its first row.
      cover "resend stopped inside a packet" buffer_fill > 0;
      cover "resend stopped after a whole packet" buffer_fill = 0 & engine_row > head.first;
      if buffer_fill > 0 then
        resume_row := buffer_first;
      else
        resume_row := engine_row;
      end;
      buffer_fill := 0;
      undefine buffer_first;
      undefine buffer_data;
      undefine buffer_header;
      phase := STOPPED;
    end;
  end;
end;

rule "resent packet to transmitter"
  queue_size > 0 & buffer_fill > 0 & !output_full
  & (buffer_fill = PACKET_ROWS | engine_row = span_end(queue[0]))
==>
begin
  output.kind := RESENT_PACKET;
  output.id := queue[0].id;
  output.ping := queue[0].ping;
  output.first := buffer_first;
  output.fill := buffer_fill;
  output.data := buffer_data;
  output.header := buffer_header;
  output_full := true;
  buffer_fill := 0;
  undefine buffer_first;
  undefine buffer_data;
  undefine buffer_header;
end;

rule "resend done"
  queue_size > 0 & phase = READING & buffer_fill = 0
  & engine_row = span_end(queue[0])
  & (FAULT_EARLY_COMPLETION | !output_full)
==>
var entry: output_entry;
begin
  entry.kind := RESEND_DONE;
  entry.id := queue[0].id;
  entry.ping := queue[0].ping;
  entry.resume := span_end(queue[0]);
  if FAULT_EARLY_COMPLETION then
    -- Answer sent on the control reply path, beside the transmit queue.
    host_receives(entry);
  else
    output := entry;
    output_full := true;
  end;
  pop_queue();
end;

rule "resend stopped"
  queue_size > 0 & phase = STOPPED & !output_full
==>
begin
  output.kind := RESEND_STOPPED;
  output.id := queue[0].id;
  output.ping := queue[0].ping;
  output.resume := resume_row;
  output_full := true;
  pop_queue();
end;

-- TRANSMITTER

rule "live packet sent"
  live_pending
==>
begin
  live_pending := false;
end;

rule "resend answer sent"
  output_full & !live_pending
==>
begin
  host_receives(output);
  clear_output();
end;

-- END OF RUN

rule "run complete, start again"
  writer_ping = PINGS & !writer_active
  & (forall h: host_t do hosts[h].phase = HOST_IDLE & hosts[h].issued = requests_of(h) end)
  & to_device_count = 0 & to_host_count = 0
  & queue_size = 0 & !output_full & !live_pending
==>
begin
  initialise();
end;

-- PROPERTIES

invariant "completed requests were accepted"
  forall j: request_id do
    completed[j] -> accepted[j]
  end;

invariant "slot table holds each ping in its own slot"
  forall s: slot_t do
    slots[s].state != EMPTY -> slot_of(slots[s].ping) = s
  end;

liveness "every request answered"
  (forall h: host_t do hosts[h].phase = HOST_IDLE end) & queue_size = 0 & !output_full;

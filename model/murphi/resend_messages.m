-- SIZES

const
  PINGS: 3;                   -- pings 0 to 2
  ROWS: 3;                    -- rows per slot
  PACKET_ROWS: 2;             -- range samples per packet
  QUEUE_DEPTH: 2;
  REQUESTS: 3;                -- new requests the host makes
  REQUEST_SLOTS: 1;           -- datagrams in flight to the device
  REPLY_SLOTS: 1;             -- datagrams in flight to the host
  FLAGGED_PING: 1;            -- the one ping that can turn invalid

-- FAULTS

-- make model-bugs sets exactly one of these to show that a property can fail.
  FAULT_NO_PING_RECHECK: false;
  FAULT_LIVE_HEADER: false;
  FAULT_EARLY_COMPLETION: false;
  FAULT_REEXECUTE: false;
  FAULT_WAIT_FOR_ROWS: false;

-- TYPES

type
  ping_t: 0..PINGS;
  slot_t: 0..1;
  row_t: 0..ROWS - 1;
  mark_t: 0..ROWS;
  count_t: 1..ROWS;
  fill_t: 0..PACKET_ROWS;
  packet_index: 0..PACKET_ROWS - 1;
  seq_t: 0..1;                -- low bit of the sequence number
  request_id: 0..REQUESTS - 1;
  issued_t: 0..REQUESTS;
  queue_index: 0..QUEUE_DEPTH - 1;
  queue_count: 0..QUEUE_DEPTH;
  request_index: 0..REQUEST_SLOTS - 1;
  request_count: 0..REQUEST_SLOTS;
  reply_index: 0..REPLY_SLOTS - 1;
  reply_count: 0..REPLY_SLOTS;
  span_index: 0..2;

  slot_state: enum { EMPTY, WRITING, COMPLETE };
  outcome: enum { ACCEPTED, NOT_HELD, NOT_WRITTEN, MALFORMED, QUEUE_FULL };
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
    seq: seq_t;
    ping: ping_t;
    first: row_t;
    count: count_t;
  end;

  reply_t: record
    id: request_id;           -- ghost
    seq: seq_t;
    result: outcome;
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

  -- host and network
  host_phase_now: host_phase;
  host_request: request_t;
  host_issued: issued_t;
  host_last_reply: reply_t;
  to_device: array [request_index] of request_t;
  to_device_count: request_count;
  to_host: array [reply_index] of reply_t;
  to_host_count: reply_count;

  -- control path
  last_seq: seq_t;
  last_reply: reply_t;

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

  host_phase_now := HOST_IDLE;
  undefine host_request;
  host_issued := 0;
  undefine host_last_reply;
  undefine to_device;
  to_device_count := 0;
  undefine to_host;
  to_host_count := 0;

  undefine last_seq;
  undefine last_reply;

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
  writer_active & writer_ping = FLAGGED_PING & !ping_invalid[writer_ping]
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

-- HOST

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

ruleset ping: 0..PINGS - 1; span: span_index do
  rule "host sends request"
    host_phase_now = HOST_IDLE & host_issued < REQUESTS
    & to_device_count < REQUEST_SLOTS
  ==>
  begin
    host_request.id := host_issued;
    host_request.seq := host_issued % 2;
    host_request.ping := ping;
    host_request.first := span_first(span);
    host_request.count := span_count(span);
    to_device[to_device_count] := host_request;
    to_device_count := to_device_count + 1;
    host_issued := host_issued + 1;
    host_phase_now := HOST_WAITING;
  end;
end;

rule "host times out and sends again"
  host_phase_now = HOST_WAITING & to_device_count < REQUEST_SLOTS
==>
begin
  to_device[to_device_count] := host_request;
  to_device_count := to_device_count + 1;
end;

rule "host receives reply"
  to_host_count > 0
==>
var reply: reply_t;
begin
  reply := to_host[0];
  for i: reply_index do
    if i < REPLY_SLOTS - 1 then
      to_host[i] := to_host[i + 1];
    end;
  end;
  undefine to_host[REPLY_SLOTS - 1];
  to_host_count := to_host_count - 1;

  if host_phase_now = HOST_WAITING & reply.seq = host_request.seq then
    if reply.id != host_request.id then
      error "reply matched to another request";
    end;
    host_last_reply := reply;
    host_phase_now := HOST_IDLE;
    undefine host_request;
  elsif isundefined(host_last_reply.id) then
    error "reply with no request sent";
  elsif reply.id != host_last_reply.id | reply.result != host_last_reply.result then
    error "repeated request answered with a different reply";
  else
    cover "host drops a repeated reply" true;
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

rule "device receives request"
  to_device_count > 0 & to_host_count < REPLY_SLOTS
==>
var request: request_t;
    reply: reply_t;
    s: slot_t;
begin
  request := to_device[0];
  for i: request_index do
    if i < REQUEST_SLOTS - 1 then
      to_device[i] := to_device[i + 1];
    end;
  end;
  undefine to_device[REQUEST_SLOTS - 1];
  to_device_count := to_device_count - 1;

  if !FAULT_REEXECUTE & !isundefined(last_seq) & request.seq = last_seq then
    if last_reply.id != request.id then
      error "sequence number taken for another request";
    end;
    cover "repeated request answered from the store" true;
    push_reply(last_reply);
  else
    if executed[request.id] then
      error "replay: request executed twice";
    end;
    executed[request.id] := true;

    -- Checks in this order, so a request gets the first reason that applies.
    s := slot_of(request.ping);
    reply.id := request.id;
    reply.seq := request.seq;
    if request.first % PACKET_ROWS != 0 | request.first + request.count > ROWS then
      reply.result := MALFORMED;
    elsif slots[s].state = EMPTY | slots[s].ping != request.ping then
      reply.result := NOT_HELD;
    elsif request.first + request.count > slots[s].mark
          & !(FAULT_WAIT_FOR_ROWS & slots[s].state = WRITING) then
      reply.result := NOT_WRITTEN;
    elsif queue_size = QUEUE_DEPTH then
      reply.result := QUEUE_FULL;
    else
      reply.result := ACCEPTED;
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
    cover "refused, malformed" reply.result = MALFORMED;
    cover "refused, queue full" reply.result = QUEUE_FULL;
    cover "accepted behind another resend" reply.result = ACCEPTED & queue_size = QUEUE_DEPTH;
    cover "accepted for the ping being written" reply.result = ACCEPTED & slots[s].state = WRITING;

    last_seq := request.seq;
    last_reply := reply;
    push_reply(reply);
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
  & host_phase_now = HOST_IDLE & host_issued = REQUESTS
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
  host_phase_now = HOST_IDLE & queue_size = 0 & !output_full;

-- SIZES

const
  PINGS: 3;                   -- pings 0 to 2
  ROWS: 4;                    -- rows per slot
  PACKET_ROWS: 2;             -- range samples per packet
  QUEUE_DEPTH: 2;
  REQUESTS: 3;                -- resend requests that reach the queue check
  FLAGGED_PING: 1;            -- the one ping that can turn invalid

-- FAULTS

-- make model-bugs sets exactly one of these to show that a property can fail.
  FAULT_CLAIM_AT_FIRST_WRITE: false;
  FAULT_HEADER_AT_SEND: false;
  FAULT_NO_DRAIN: false;
  FAULT_STALL_ON_MARK: false;
  FAULT_MARK_ANY_PING: false;

-- TYPES

type
  ping_t: 0..PINGS;
  slot_t: 0..1;
  row_t: 0..ROWS - 1;
  mark_t: 0..ROWS;
  count_t: 1..ROWS;
  fill_t: 0..PACKET_ROWS;
  packet_index: 0..PACKET_ROWS - 1;
  request_id: 0..REQUESTS - 1;
  made_t: 0..REQUESTS;
  queue_index: 0..QUEUE_DEPTH - 1;
  queue_count: 0..QUEUE_DEPTH;
  span_index: 0..1;

  slot_state: enum { EMPTY, WRITING, COMPLETE };
  output_kind: enum { RESENT_PACKET, RESEND_DONE, RESEND_STOPPED };
  engine_phase: enum { READING, STOPPING };

  -- sync stands for every header field fixed at the ping sync, invalid for
  -- the flags that a ping can still gain while it is written.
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

  queue_entry: record
    id: request_id;
    ping: ping_t;
    first: row_t;
    count: count_t;
  end;

  -- One SDRAM access on its way through the activate, burst and done
  -- stages. For a write, ping is the data written. For a read, data is what
  -- came back, and row stays with it so that the host check can see where
  -- a row came from.
  access_t: record
    write: boolean;
    slot: slot_t;
    row: row_t;
    ping: ping_t;
    last: boolean;
    data: ping_t;
  end;

  output_entry: record
    kind: output_kind;
    id: request_id;
    ping: ping_t;
    first: row_t;
    fill: fill_t;
    data: array [packet_index] of ping_t;
    rows: array [packet_index] of row_t;
    header: header_t;
    resume: mark_t;
  end;

-- STATE

var
  -- slot table and SDRAM
  slots: array [slot_t] of slot_entry;
  memory: array [slot_t] of array [row_t] of ping_t;

  -- live writer and its row buffer
  writer_ping: ping_t;        -- PINGS once every ping is written
  writer_active: boolean;
  writer_row: mark_t;
  writer_window: count_t;
  write_request: boolean;
  write_ping: ping_t;
  write_row: row_t;
  write_last: boolean;
  live_pending: boolean;

  -- arbiter stages
  activate_valid: boolean;
  activate: access_t;
  burst_valid: boolean;
  burst: access_t;
  done_valid: boolean;
  done: access_t;
  grant_stalled: boolean;

  -- resend queue and engine
  requests_made: made_t;
  queue: array [queue_index] of queue_entry;
  queue_size: queue_count;
  phase: engine_phase;
  next_row: mark_t;
  in_flight: fill_t;
  packet_issued: fill_t;
  packet_first: row_t;
  resume_row: mark_t;
  buffer_fill: fill_t;
  buffer_data: array [packet_index] of ping_t;
  buffer_rows: array [packet_index] of row_t;
  buffer_header: header_t;
  output: output_entry;
  output_full: boolean;

  -- ghosts for the checks
  ping_invalid: array [0..PINGS - 1] of boolean;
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

function packet_end(first: row_t; last: mark_t): mark_t;
begin
  if last - first < PACKET_ROWS then
    return last;
  end;
  return first + PACKET_ROWS;
end;

procedure clear_buffer();
begin
  packet_issued := 0;
  buffer_fill := 0;
  undefine packet_first;
  undefine buffer_data;
  undefine buffer_rows;
  undefine buffer_header;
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
    undefine next_row;
  else
    next_row := queue[0].first;
  end;
end;

procedure initialise();
begin
  for s: slot_t do
    slots[s].state := EMPTY;
    undefine slots[s].ping;
    slots[s].mark := 0;
    undefine slots[s].header;
  end;
  undefine memory;

  writer_ping := 0;
  writer_active := false;
  undefine writer_row;
  undefine writer_window;
  write_request := false;
  undefine write_ping;
  undefine write_row;
  undefine write_last;
  live_pending := false;

  activate_valid := false;
  undefine activate;
  burst_valid := false;
  undefine burst;
  done_valid := false;
  undefine done;
  grant_stalled := false;

  requests_made := 0;
  undefine queue;
  queue_size := 0;
  phase := READING;
  undefine next_row;
  in_flight := 0;
  undefine resume_row;
  clear_buffer();
  undefine output;
  output_full := false;

  for p: 0..PINGS - 1 do
    ping_invalid[p] := false;
  end;
  for j: request_id do
    accepted[j] := false;
    completed[j] := false;
    undefine sent_next[j];
  end;
end;

-- HOST RECEIVE CHECKS

procedure host_receives(entry: output_entry);
begin
  if !accepted[entry.id] | completed[entry.id] then
    error "resend answer for a request that is not active";
  end;

  switch entry.kind
  case RESENT_PACKET:
    if entry.first != sent_next[entry.id] then
      error "order: resent packets out of order";
    end;
    for i: packet_index do
      if i < entry.fill then
        if entry.rows[i] != entry.first + i then
          error "order: resent rows out of order";
        end;
      end;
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
    cover "resend done" true;
    completed[entry.id] := true;

  case RESEND_STOPPED:
    if sent_next[entry.id] != entry.resume then
      error "order: stop report does not match the rows sent";
    end;
    cover "resend stopped" true;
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

-- START

startstate
begin
  initialise();
end;

-- LIVE WRITER

ruleset window: count_t do
  rule "ping sync"
    !writer_active & writer_ping < PINGS & window >= PACKET_ROWS
  ==>
  var s: slot_t;
  begin
    s := slot_of(writer_ping);
    if !FAULT_CLAIM_AT_FIRST_WRITE then
      slots[s].state := WRITING;
      slots[s].ping := writer_ping;
      slots[s].mark := 0;
      slots[s].header.sync := writer_ping;
      slots[s].header.invalid := false;
    end;
    writer_active := true;
    writer_row := 0;
    writer_window := window;
  end;
end;

rule "row ready"
  writer_active & !write_request
==>
begin
  write_request := true;
  write_ping := writer_ping;
  write_row := writer_row;
  writer_row := writer_row + 1;
  write_last := writer_row = writer_window;
  if writer_row % PACKET_ROWS = 0 | write_last then
    live_pending := true;
  end;
  if write_last then
    writer_active := false;
    writer_ping := writer_ping + 1;
    undefine writer_row;
    undefine writer_window;
  end;
end;

-- Only ping 1 can be flagged, which keeps the state space small. It is the
-- ping that is live while ping 0 is resent and held while ping 2 is written.
rule "ping flagged invalid"
  !ping_invalid[FLAGGED_PING]
  & slots[slot_of(FLAGGED_PING)].state = WRITING
  & slots[slot_of(FLAGGED_PING)].ping = FLAGGED_PING
==>
begin
  ping_invalid[FLAGGED_PING] := true;
  slots[slot_of(FLAGGED_PING)].header.invalid := true;
end;

-- RESEND REQUESTS

-- The control path accepts a request only for a held ping whose span is
-- already written, and only while the queue has room.
ruleset ping: 0..PINGS - 1; span: span_index do
  rule "resend request"
    requests_made < REQUESTS
  ==>
  var s: slot_t;
      first: row_t;
      count: count_t;
  begin
    s := slot_of(ping);
    -- The whole slot, or the last packet alone with one row.
    if span = 0 then
      first := 0;
      count := ROWS;
    else
      first := ROWS - PACKET_ROWS;
      count := 1;
    end;

    if slots[s].state != EMPTY & slots[s].ping = ping
       & first + count <= slots[s].mark & queue_size < QUEUE_DEPTH then
      queue[queue_size].id := requests_made;
      queue[queue_size].ping := ping;
      queue[queue_size].first := first;
      queue[queue_size].count := count;
      if queue_size = 0 then
        next_row := first;
      end;
      queue_size := queue_size + 1;
      accepted[requests_made] := true;
      sent_next[requests_made] := first;
      cover "resend queued behind another" queue_size = QUEUE_DEPTH;
    else
      cover "request refused, queue full" queue_size = QUEUE_DEPTH;
    end;
    requests_made := requests_made + 1;
  end;
end;

-- CLOCK

rule "clock"
  write_request | activate_valid | burst_valid | done_valid
  | queue_size > 0
==>
var table: array [slot_t] of slot_entry;
    s: slot_t;
    held: boolean;
    written: boolean;
    read_ready: boolean;
    grant_write: boolean;
    grant_read: boolean;
    stop: boolean;
    move_packet: boolean;
    report_done: boolean;
    report_stop: boolean;
    next_activate_valid: boolean;
    next_activate: access_t;
    next_done_valid: boolean;
    next_done: access_t;
begin
  -- Every stage works from the registers as they were at the start of the
  -- cycle, the slot table included.
  table := slots;

  -- ENGINE OUTPUT
  -- One entry a cycle goes to the output register, and only once every row
  -- read for it has come back.
  move_packet := false;
  report_done := false;
  report_stop := false;
  if queue_size > 0 & !output_full then
    alias head: queue[0] do
      if phase = STOPPING then
        report_stop := in_flight = 0 | FAULT_NO_DRAIN;
      elsif in_flight = 0 & packet_issued > 0 then
        move_packet := buffer_fill = packet_issued
                       & packet_first + packet_issued
                         = packet_end(packet_first, span_end(head));
      elsif in_flight = 0 & packet_issued = 0 then
        report_done := next_row = span_end(head);
      end;
    end;
  end;

  -- GRANT STAGE
  read_ready := false;
  if queue_size > 0 & phase = READING then
    alias head: queue[0] do
      if next_row < span_end(head) then
        if packet_issued = 0 then
          read_ready := true;
        else
          read_ready := next_row < packet_end(packet_first, span_end(head));
        end;
      end;
    end;
  end;

  grant_write := false;
  grant_read := false;
  stop := false;
  if read_ready | grant_stalled then
    s := slot_of(queue[0].ping);
    held := table[s].state != EMPTY & table[s].ping = queue[0].ping;
    written := next_row < table[s].mark;
  end;
  if grant_stalled then
    -- The held read waits in the grant stage and blocks every request.
    if written then
      grant_stalled := false;
      grant_read := held;
      stop := !held;
    end;
  elsif write_request then
    cover "read waits for a write" read_ready;
    grant_write := true;
  elsif read_ready then
    if FAULT_STALL_ON_MARK & !written then
      grant_stalled := true;
    elsif held & written then
      grant_read := true;
    else
      stop := true;
    end;
  end;

  undefine next_activate;
  next_activate_valid := false;
  if grant_write then
    next_activate_valid := true;
    next_activate.write := true;
    next_activate.slot := slot_of(write_ping);
    next_activate.row := write_row;
    next_activate.ping := write_ping;
    next_activate.last := write_last;
    write_request := false;
    undefine write_ping;
    undefine write_row;
    undefine write_last;
  end;

  if grant_read then
    next_activate_valid := true;
    next_activate.write := false;
    next_activate.slot := s;
    next_activate.row := next_row;
    next_activate.ping := queue[0].ping;
    if packet_issued = 0 then
      packet_first := next_row;
      if !FAULT_HEADER_AT_SEND then
        buffer_header := table[s].header;
        if buffer_header.invalid != ping_invalid[queue[0].ping] then
          error "data: resent invalid flag differs from the ping's own";
        end;
      end;
    end;
    packet_issued := packet_issued + 1;
    next_row := next_row + 1;
    in_flight := in_flight + 1;
  end;

  if stop then
    -- The partial packet is dropped, so the host resumes from its first row.
    cover "resend stopped with reads in flight" in_flight > 0;
    cover "resend stopped after a whole packet" packet_issued = 0 & next_row > queue[0].first;
    phase := STOPPING;
    if packet_issued > 0 then
      resume_row := packet_first;
    else
      resume_row := next_row;
    end;
  end;

  -- BURST STAGE
  undefine next_done;
  next_done_valid := false;
  if burst_valid then
    next_done_valid := true;
    next_done := burst;
    if burst.write then
      memory[burst.slot][burst.row] := burst.ping;
    else
      next_done.data := memory[burst.slot][burst.row];
    end;
  end;

  -- DONE STAGE
  if done_valid then
    alias r: done do
      if r.write then
        if FAULT_CLAIM_AT_FIRST_WRITE & r.row = 0 then
          slots[r.slot].state := WRITING;
          slots[r.slot].ping := r.ping;
          slots[r.slot].header.sync := r.ping;
          slots[r.slot].header.invalid := false;
        end;
        -- A slot can be claimed while the last write of its previous ping
        -- is still in flight, so the completion is dropped unless the ping
        -- numbers match.
        cover "write completes after its slot was claimed" slots[r.slot].ping != r.ping;
        if slots[r.slot].ping = r.ping | FAULT_MARK_ANY_PING then
          slots[r.slot].mark := r.row + 1;
          if r.last then
            slots[r.slot].state := COMPLETE;
          end;
        end;
      elsif in_flight > 0 | FAULT_NO_DRAIN then
        if packet_issued = 0 | r.row != packet_first + buffer_fill then
          error "order: read data out of place in the packet buffer";
        end;
        buffer_data[buffer_fill] := r.data;
        buffer_rows[buffer_fill] := r.row;
        buffer_fill := buffer_fill + 1;
        in_flight := in_flight - 1;
      else
        error "read data with no read in flight";
      end;
    end;
  end;

  done_valid := next_done_valid;
  done := next_done;
  burst_valid := activate_valid;
  burst := activate;
  activate_valid := next_activate_valid;
  activate := next_activate;

  -- OUTPUT REGISTER
  if move_packet then
    output.kind := RESENT_PACKET;
    output.id := queue[0].id;
    output.ping := queue[0].ping;
    output.first := packet_first;
    output.fill := buffer_fill;
    output.data := buffer_data;
    output.rows := buffer_rows;
    if FAULT_HEADER_AT_SEND then
      output.header := slots[slot_of(queue[0].ping)].header;
    else
      output.header := buffer_header;
    end;
    output_full := true;
    clear_buffer();
  elsif report_done | report_stop then
    output.kind := report_done ? RESEND_DONE : RESEND_STOPPED;
    output.id := queue[0].id;
    output.ping := queue[0].ping;
    output.resume := report_done ? span_end(queue[0]) : resume_row;
    output_full := true;
    in_flight := 0;
    clear_buffer();
    pop_queue();
  end;
end;

-- TRANSMITTER

-- The transmitter runs on eth_tx_clk, so it is free to act between any two
-- clk_dsp cycles.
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
  undefine output;
  output_full := false;
end;

-- END OF RUN

rule "run complete, start again"
  writer_ping = PINGS & !writer_active & !write_request
  & requests_made = REQUESTS & queue_size = 0
  & !activate_valid & !burst_valid & !done_valid
  & !output_full & !live_pending
==>
begin
  initialise();
end;

-- PROPERTIES

invariant "slot table holds each ping in its own slot"
  forall s: slot_t do
    slots[s].state != EMPTY -> slot_of(slots[s].ping) = s
  end;

invariant "every row granted for a packet is in flight or in the buffer"
  buffer_fill + in_flight = packet_issued;

liveness "resend queue drains"
  queue_size = 0 & !output_full;

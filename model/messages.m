-- CONSTANTS

const
  PRIORITIES : 2;                    -- one port, so one queue per priority
  ADDRESSES : 3;
  WIRE_DEPTH : 2;                    -- cells still on the wire when an XOFF lands
  PFC_DEPTH : 2;
  FIFO_DEPTH : 2;
  WINDOW : 2;                        -- slots per epoch, 20 in the design
  XOFF_LEVEL : 2;
  XON_LEVEL : 1;
  PFC_CLASS : 0;

  -- The model is checked in two runs. PFC only holds the MAC back and the
  -- pipeline never looks at it, so the run with marked cells leaves the
  -- pause machinery out and the PFC run leaves the marks out.
  MARKED : false;

  -- Seeded faults for run.sh: 1 keeps one event slot for PFC messages,
  -- 2 leaves egress FIFO cells out of the demand.
  FAULT : 0;

-- TYPES

type
  priority_t : 0..PRIORITIES-1;
  address_t : scalarset(ADDRESSES);
  count_t : 0..ADDRESSES;
  held_t : 0..ADDRESSES+FIFO_DEPTH;
  slots_t : 0..WINDOW;
  balance_t : -2*WINDOW..ADDRESSES+FIFO_DEPTH;

  -- One red and one blue cell of the marked queue stand for any two of
  -- its cells, so order and loss are checked without numbering cells.
  color_t : enum { PLAIN, RED, BLUE };
  mark_t : enum { NONE_YET, RED_DONE, BLUE_DONE };

  kind_t : enum { XOFF, XON };
  phase_t : enum { DEMAND, OPEN, GRANT };

  cell_t : record
    priority : priority_t;
    color : color_t;
  end;

-- STATE

var
  -- MAC port
  mac_paused : boolean;              -- PFC_CLASS only
  closed : boolean;                  -- the port sends no more cells
  marked : priority_t;
  sent_mark : mark_t;

  -- wire into the ingress
  wire : array [0..WIRE_DEPTH-1] of cell_t;
  wire_count : 0..WIRE_DEPTH;

  -- buffer
  free : array [address_t] of boolean;
  color : array [address_t] of color_t;
  queue : array [priority_t] of array [0..ADDRESSES-1] of address_t;
  count : array [priority_t] of count_t;

  -- queue manager, PFC_CLASS
  paused : boolean;
  announced : boolean;               -- the last message sent was an XOFF
  refresh_due : boolean;
  event_valid : boolean;             -- FAULT 1 only
  event_kind : kind_t;

  -- PFC bus toward the MAC
  pfc : array [0..PFC_DEPTH-1] of kind_t;
  pfc_count : 0..PFC_DEPTH;

  -- epochs and grants
  phase : phase_t;
  demand : array [priority_t] of slots_t;
  current : array [priority_t] of slots_t;
  next : array [priority_t] of slots_t;
  opening : array [priority_t] of boolean;

  -- egress
  fifo : array [0..FIFO_DEPTH-1] of cell_t;
  fifo_count : 0..FIFO_DEPTH;
  seen_mark : mark_t;

-- HELPERS

function held(p : priority_t) : held_t;
  var n : held_t;
begin
  n := count[p];
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].priority = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function slots_left() : 0..PRIORITIES*WINDOW;
  var n : 0..PRIORITIES*WINDOW;
begin
  n := 0;
  for p : priority_t do
    n := n + current[p];
  end;
  return n;
end;

-- One cell of every granted priority, lowest priority first, then the rest
-- in strict priority order.
function slot_priority() : priority_t;
begin
  for p := PRIORITIES-1 to 0 by -1 do
    if opening[p] then
      return p;
    end;
  end;
  for p : priority_t do
    if current[p] > 0 then
      return p;
    end;
  end;
  error "no slot left in the window";
end;

procedure update_pause();
begin
  if MARKED then
    return;
  end;
  if !paused & held(PFC_CLASS) >= XOFF_LEVEL then
    paused := true;
    if FAULT = 1 then
      event_valid := true;
      event_kind := XOFF;
    end;
  elsif paused & held(PFC_CLASS) <= XON_LEVEL then
    paused := false;
    refresh_due := false;
    if FAULT = 1 then
      event_valid := true;
      event_kind := XON;
    end;
  end;
end;

procedure push_pfc(k : kind_t);
begin
  pfc[pfc_count] := k;
  pfc_count := pfc_count + 1;
end;

procedure deliver(c : cell_t);
begin
  switch c.color
  case RED:
    if seen_mark != NONE_YET then
      error "red cell delivered twice";
    end;
    seen_mark := RED_DONE;
  case BLUE:
    if seen_mark != RED_DONE then
      error "blue cell delivered ahead of red";
    end;
    seen_mark := BLUE_DONE;
  else
  end;
end;

function dequeue(p : priority_t) : cell_t;
  var a : address_t;
  var c : cell_t;
begin
  a := queue[p][0];
  c.priority := p;
  c.color := color[a];
  for i : 0..ADDRESSES-1 do
    if i + 1 < count[p] then
      queue[p][i] := queue[p][i+1];
    else
      undefine queue[p][i];
    end;
  end;
  count[p] := count[p] - 1;
  free[a] := true;
  undefine color[a];
  return c;
end;

procedure push_fifo(c : cell_t);
begin
  if fifo_count = FIFO_DEPTH then
    error "egress FIFO overflow";
  end;
  fifo[fifo_count] := c;
  fifo_count := fifo_count + 1;
end;

function pop_fifo() : cell_t;
  var c : cell_t;
begin
  c := fifo[0];
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
  return c;
end;

-- RESET

ruleset m : priority_t do
  startstate "reset"
  begin
    mac_paused := false;
    closed := false;
    marked := MARKED ? m : 0;
    sent_mark := NONE_YET;
    wire_count := 0;
    for a : address_t do
      free[a] := true;
    end;
    for p : priority_t do
      count[p] := 0;
      current[p] := 0;
      next[p] := 0;
      opening[p] := false;
    end;
    paused := false;
    announced := false;
    refresh_due := false;
    event_valid := false;
    event_kind := XOFF;
    pfc_count := 0;
    phase := DEMAND;
    fifo_count := 0;
    seen_mark := NONE_YET;
  end;
end;

-- MAC PORT

ruleset p : priority_t; c : color_t do
  rule "mac sends a cell"
    !closed & wire_count < WIRE_DEPTH
    & !(p = PFC_CLASS & mac_paused)
    & (c = PLAIN
       | (MARKED & p = marked & c = RED & sent_mark = NONE_YET)
       | (MARKED & p = marked & c = BLUE & sent_mark = RED_DONE))
  ==>
  begin
    wire[wire_count].priority := p;
    wire[wire_count].color := c;
    wire_count := wire_count + 1;
    if c = RED then
      sent_mark := RED_DONE;
    elsif c = BLUE then
      sent_mark := BLUE_DONE;
    end;
  end;
end;

rule "mac port goes quiet"
  !closed
==>
begin
  closed := true;
end;

rule "mac receives a pfc message"
  pfc_count > 0
==>
  var k : kind_t;
begin
  k := pfc[0];
  for i : 0..PFC_DEPTH-1 do
    if i + 1 < pfc_count then
      pfc[i] := pfc[i+1];
    else
      undefine pfc[i];
    end;
  end;
  pfc_count := pfc_count - 1;

  -- an XOFF to a paused class is a refresh
  switch k
  case XOFF:
    mac_paused := true;
  case XON:
    if !mac_paused then
      error "XON for a class that is not paused";
    end;
    mac_paused := false;
  end;
end;

-- INGRESS AND BUFFER

-- in_ready is exact here, since the skid behind it is not part of the
-- ordering protocol. Addresses are symmetric, so any free one will do.
ruleset a : address_t do
  rule "ingress accepts a cell"
    wire_count > 0 & free[a]
  ==>
    var c : cell_t;
  begin
    c := wire[0];
    for i : 0..WIRE_DEPTH-1 do
      if i + 1 < wire_count then
        wire[i] := wire[i+1];
      else
        undefine wire[i];
      end;
    end;
    wire_count := wire_count - 1;

    free[a] := false;
    color[a] := c.color;
    queue[c.priority][count[c.priority]] := a;
    count[c.priority] := count[c.priority] + 1;
    update_pause();
  end;
end;

-- QUEUE MANAGER

rule "pause timer expires"
  FAULT != 1 & paused & announced & !refresh_due
==>
begin
  refresh_due := true;
end;

rule "xoff sent"
  FAULT != 1 & pfc_count < PFC_DEPTH & paused & (!announced | refresh_due)
==>
begin
  push_pfc(XOFF);
  announced := true;
  refresh_due := false;
end;

rule "xon sent"
  FAULT != 1 & pfc_count < PFC_DEPTH & !paused & announced
==>
begin
  push_pfc(XON);
  announced := false;
end;

rule "event slot: pause timer expires"
  FAULT = 1 & paused & !event_valid
==>
begin
  event_valid := true;
  event_kind := XOFF;
end;

rule "event slot: message sent"
  FAULT = 1 & pfc_count < PFC_DEPTH & event_valid
==>
begin
  push_pfc(event_kind);
  announced := event_kind = XOFF;
  event_valid := false;
  event_kind := XOFF;
end;

-- EPOCHS

-- The three steps keep the design's order: demand at phase 0, the window
-- of the previous grant opens at phase 8, the new grant lands at phase 17.
-- Slots of the open window may fall anywhere between them.
rule "demand registered"
  phase = DEMAND
==>
  var balance : balance_t;
begin
  for p : priority_t do
    if FAULT = 2 then
      balance := count[p] - current[p] - next[p];
    else
      balance := held(p) - current[p] - next[p];
    end;

    -- saturates at one window, since no grant can be larger
    if balance < 0 then
      demand[p] := 0;
    elsif balance > WINDOW then
      demand[p] := WINDOW;
    else
      demand[p] := balance;
    end;
  end;
  phase := OPEN;
end;

rule "send window opens"
  phase = OPEN
==>
begin
  for p : priority_t do
    current[p] := next[p];
    next[p] := 0;
    opening[p] := current[p] > 0;
  end;
  phase := GRANT;
end;

-- A grant below the demand stands for other pipelines taking slots.
ruleset high : slots_t; low : slots_t do
  rule "grant loaded"
    phase = GRANT & high <= demand[0] & low <= demand[1] & high + low <= WINDOW
  ==>
  begin
    for p : priority_t do
      if next[p] != 0 then
        error "grant arrives while the previous one waits";
      end;
    end;
    next[0] := high;
    next[1] := low;
    for p : priority_t do
      undefine demand[p];
    end;
    phase := DEMAND;
  end;
end;

-- EGRESS

-- ready is out_ready of the cycle before the slot. A read issued for a
-- slot may already be under way when out_ready was low, and read_ahead
-- picks whether one is.
ruleset ready : boolean; read_ahead : boolean do
  rule "owned slot"
    slots_left() > 0
    & (!read_ahead
       | (count[slot_priority()] > 0 & (ready | fifo_count < FIFO_DEPTH)
          & (!ready | fifo_count > 0)))
  ==>
    var p : priority_t;
  begin
    p := slot_priority();

    if ready then
      if fifo_count > 0 then
        deliver(pop_fifo());
        if read_ahead & count[p] > 0 then
          push_fifo(dequeue(p));
        end;
      elsif count[p] > 0 then
        deliver(dequeue(p));
      end;
    elsif read_ahead & count[p] > 0 & fifo_count < FIFO_DEPTH then
      push_fifo(dequeue(p));
    end;

    current[p] := current[p] - 1;
    opening[p] := false;
    update_pause();
  end;
end;

-- PROPERTIES

-- Cell handling never looks at PFC, so ownership and the marks are checked
-- in the marked run only.
function ownership_holds() : boolean;
  var holders : array [address_t] of 0..PRIORITIES*ADDRESSES;
begin
  for a : address_t do
    holders[a] := 0;
  end;
  for p : priority_t do
    for i : 0..ADDRESSES-1 do
      if i < count[p] then
        holders[queue[p][i]] := holders[queue[p][i]] + 1;
      end;
    end;
  end;
  for a : address_t do
    if holders[a] != (free[a] ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

invariant "cell ownership"
  !MARKED | ownership_holds();

-- Each marked cell is on the wire, in the buffer or in the FIFO exactly
-- once until it is delivered.
function marks_hold() : boolean;
  var red : 0..3;
  var blue : 0..3;
begin
  red := seen_mark != NONE_YET ? 1 : 0;
  blue := seen_mark = BLUE_DONE ? 1 : 0;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire_count then
      if wire[i].color = RED then
        red := red + 1;
      elsif wire[i].color = BLUE then
        blue := blue + 1;
      end;
    end;
  end;
  for a : address_t do
    if !free[a] then
      if color[a] = RED then
        red := red + 1;
      elsif color[a] = BLUE then
        blue := blue + 1;
      end;
    end;
  end;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].color = RED then
        red := red + 1;
      elsif fifo[i].color = BLUE then
        blue := blue + 1;
      end;
    end;
  end;
  return red = (sent_mark != NONE_YET ? 1 : 0)
         & blue = (sent_mark = BLUE_DONE ? 1 : 0);
end;

invariant "no loss or duplication"
  !MARKED | marks_hold();

invariant "mac follows the last pfc message"
  pfc_count > 0 | mac_paused = announced;

liveness "drains once the port is quiet"
  !closed
  | (wire_count = 0 & fifo_count = 0 & pfc_count = 0
     & !announced & !mac_paused
     & forall p : priority_t do count[p] = 0 end);

-- REACHED CASES

cover "cells in flight behind an xoff"
  MARKED | (mac_paused & wire_count = WIRE_DEPTH
            & forall i : 0..WIRE_DEPTH-1 do wire[i].priority = PFC_CLASS end);

cover "xoff and xon in flight together"
  MARKED | (pfc_count = 2 & pfc[0] = XOFF & pfc[1] = XON);

cover "refresh reaches a paused mac"
  MARKED | (pfc_count = 2 & pfc[0] = XOFF & pfc[1] = XOFF);

cover "buffer full while paused"
  MARKED | (mac_paused & forall a : address_t do !free[a] end);

cover "marked cells both in the buffer"
  !MARKED | exists a : address_t do
              exists b : address_t do
                !free[a] & !free[b] & color[a] = RED & color[b] = BLUE
              end
            end;

cover "marked cells in the fifo together"
  !MARKED | (fifo_count = 2 & fifo[0].color = RED & fifo[1].color = BLUE);

cover "fifo cell waits with no slot owned"
  fifo_count > 0 & slots_left() = 0 & phase = GRANT;

cover "fifo cell takes another priority's slot"
  fifo_count > 0 & slots_left() > 0
  & fifo[0].priority != slot_priority();

cover "grant outlives its cells"
  exists p : priority_t do held(p) < current[p] + next[p] end;

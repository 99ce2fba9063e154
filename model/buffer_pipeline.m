-- CONSTANTS

const
  QUEUES : 2;
  BANKS : 2;
  CELLS : 3;                         -- per bank, 256 in the design
  ADDRESSES : BANKS * CELLS;
  NONE : QUEUES;                     -- no arrival or no dequeue this cycle

  -- Seeded faults for run.sh: 1 loads the head from the empty next field
  -- when the only cell leaves as a new one arrives, 2 keeps a pending word
  -- after its cell is dequeued, 3 never gives up a dequeue slot, 4 lets an
  -- idle bank write the lowest queue's word first.
  FAULT : 0;

-- TYPES

type
  queue_t : 0..QUEUES-1;
  request_t : 0..QUEUES;
  bank_t : 0..BANKS-1;
  address_t : 0..ADDRESSES-1;        -- bank * CELLS + index
  count_t : 0..ADDRESSES;

  word_t : record
    valid : boolean;
    address : address_t;             -- cell the word belongs to
    next : address_t;
  end;

  ingress_t : record
    valid : boolean;
    queue : queue_t;
  end;

  read_t : record
    valid : boolean;
    address : address_t;
  end;

  served_t : record
    valid : boolean;
    address : address_t;
    queue : queue_t;
  end;

-- STATE

var
  free : array [address_t] of boolean;        -- bank bitmaps side by side
  head : array [queue_t] of address_t;
  tail : array [queue_t] of address_t;        -- tail register, no next yet
  count : array [queue_t] of count_t;
  pending : array [queue_t] of word_t;        -- one word per queue
  link : array [address_t] of address_t;      -- link macros, next field
  ingress : ingress_t;                        -- cell before its data write
  data_read : read_t;                         -- registered data read address

  -- reference
  written : array [address_t] of address_t;   -- next field at completion
  order : array [queue_t] of array [0..ADDRESSES-1] of address_t;
  served : served_t;                          -- last pending store bypass

-- HELPERS

function bank_of(a : address_t) : bank_t;
begin
  return a / CELLS;
end;

function room(b : bank_t) : boolean;
begin
  return exists a : address_t do bank_of(a) = b & free[a] end;
end;

function first_free(b : bank_t) : address_t;
begin
  for a : address_t do
    if bank_of(a) = b & free[a] then
      return a;
    end;
  end;
  error "bank has no free cell";
end;

-- The data write avoids the bank whose data macros are read this cycle.
function allowed(b : bank_t) : boolean;
begin
  return !(data_read.valid & bank_of(data_read.address) = b);
end;

-- Either bank may take the cell when neither is read, so both choices are
-- explored. When no allowed bank has room the cell waits, and that is
-- explored once.
function write_bank_ok(b : bank_t) : boolean;
begin
  if !ingress.valid then
    return b = 0;
  end;
  if !allowed(b) then
    return false;
  end;
  if room(b) then
    return true;
  end;
  return forall x : bank_t do
           !(allowed(x) & room(x)) & (x >= b | !allowed(x))
         end;
end;

-- RESET

startstate "reset"
begin
  for a : address_t do
    free[a] := true;
  end;
  for q : queue_t do
    count[q] := 0;
    pending[q].valid := false;
  end;
  ingress.valid := false;
  data_read.valid := false;
  served.valid := false;
end;

-- CYCLE

ruleset arrival : request_t; request : request_t; write_bank : bank_t do
  rule "cycle"
    (request = NONE | count[request] > 0)
    & write_bank_ok(write_bank)
    & (arrival = NONE | !ingress.valid | room(write_bank))
  ==>
    var writing : boolean;
    var entering : queue_t;
    var cell : address_t;
    var start_count : count_t;
    var start_tail : address_t;
    var last_leaves : boolean;
    var completes : boolean;
    var reading : boolean;
    var leaving : queue_t;
    var leaving_head : address_t;
    var read_bank : bank_t;
    var has_next : boolean;
    var next : address_t;
    var chosen : request_t;
  begin
    -- DATA WRITE
    writing := ingress.valid & room(write_bank);
    if writing then
      entering := ingress.queue;
      cell := first_free(write_bank);
      start_count := count[entering];
      if start_count > 0 then
        start_tail := tail[entering];
      end;
      if data_read.valid then
        assert bank_of(cell) != bank_of(data_read.address)
          "data write and data read in one bank";
      end;
    end;

    -- LINK READ
    reading := request != NONE;
    if reading then
      leaving := request;
      leaving_head := head[leaving];
      read_bank := bank_of(leaving_head);
    end;

    -- WORD COMPLETION
    -- The new cell completes the tail's word, unless the queue is empty or
    -- its only cell leaves in this cycle. Then the new cell becomes head and
    -- tail, and the leaving cell's word is dropped.
    last_leaves := writing & reading & leaving = entering & start_count = 1;
    if last_leaves then
      cover "only cell leaves as a new one arrives" true;
    end;
    completes := writing & start_count > 0 & (!last_leaves | FAULT = 1);

    if completes & pending[entering].valid & reading then
      if bank_of(pending[entering].address) = bank_of(start_tail)
         & pending[entering].next = start_tail
         & data_read.valid & bank_of(data_read.address) != read_bank then
        cover "two words of one queue and bank wait while reads alternate" true;
      end;
    end;

    -- SLOT GIVEN UP
    -- Only when the entering queue still holds a word for the bank being
    -- read, and that word does not leave with its cell in this cycle.
    if completes & pending[entering].valid & reading & FAULT != 3 then
      if !(leaving = entering & pending[entering].address = leaving_head)
         & bank_of(pending[entering].address) = read_bank then
        reading := false;
        cover "dequeue slot given up" true;
      end;
    end;

    if reading then
      if forall q : queue_t do
           pending[q].valid & bank_of(pending[q].address) = read_bank
         end then
        cover "every queue holds a word for the bank being read" true;
      end;
    end;

    -- DEQUEUE
    if reading then
      assert order[leaving][0] = leaving_head "cell leaves out of order";

      if count[leaving] = 1 then
        has_next := false;
      elsif pending[leaving].valid & pending[leaving].address = leaving_head then
        has_next := true;
        next := pending[leaving].next;
        served.valid := true;
        served.address := leaving_head;
        served.queue := leaving;
        if FAULT != 2 then
          pending[leaving].valid := false;
          undefine pending[leaving].address;
          undefine pending[leaving].next;
        end;
      else
        assert !isundefined(link[leaving_head]) "link word read before it was written";
        has_next := true;
        next := link[leaving_head];
      end;
      if has_next then
        assert next = written[leaving_head] "link word differs from the one written";
      end;

      for i : 0..ADDRESSES-1 do
        if i + 1 < count[leaving] then
          order[leaving][i] := order[leaving][i+1];
        else
          undefine order[leaving][i];
        end;
      end;
      count[leaving] := count[leaving] - 1;
      if has_next then
        head[leaving] := next;
      else
        undefine head[leaving];
        undefine tail[leaving];
      end;
      free[leaving_head] := true;
      undefine link[leaving_head];
      undefine written[leaving_head];
    end;

    -- PENDING WORDS TO IDLE LINK MACROS
    -- The entering queue's word goes first, so that the queue never needs
    -- a second one.
    for b : bank_t do
      if !(reading & read_bank = b) then
        chosen := NONE;
        if FAULT != 4 & completes & pending[entering].valid then
          if bank_of(pending[entering].address) = b then
            chosen := entering;
          end;
        end;
        for q : queue_t do
          if chosen = NONE & pending[q].valid then
            if bank_of(pending[q].address) = b then
              chosen := q;
            end;
          end;
        end;
        if chosen != NONE then
          link[pending[chosen].address] := pending[chosen].next;
          pending[chosen].valid := false;
          undefine pending[chosen].address;
          undefine pending[chosen].next;
        end;
      end;
    end;

    -- ENQUEUE
    if writing then
      if served.valid & served.address = cell then
        if served.queue != entering then
          cover "cell read through the pending store is reused by the other queue" true;
        end;
        served.valid := false;
        undefine served.address;
        undefine served.queue;
      end;
      free[cell] := false;
      if completes then
        -- With FAULT 2 the stale word of a dequeued cell is overwritten, as
        -- a store that believes it empty would do.
        if pending[entering].valid
           & !(FAULT = 2 & free[pending[entering].address]) then
          error "queue needs a second pending word";
        end;
        pending[entering].valid := true;
        pending[entering].address := start_tail;
        pending[entering].next := cell;
        written[start_tail] := cell;
      else
        head[entering] := cell;
      end;
      tail[entering] := cell;
      order[entering][count[entering]] := cell;
      count[entering] := count[entering] + 1;
    end;

    -- REGISTERS
    if !ingress.valid | writing then
      if arrival = NONE then
        ingress.valid := false;
        undefine ingress.queue;
      else
        ingress.valid := true;
        ingress.queue := arrival;
      end;
    end;
    if reading then
      data_read.valid := true;
      data_read.address := leaving_head;
    else
      data_read.valid := false;
      undefine data_read.address;
    end;
  end;
end;

-- PROPERTIES

-- Every address is free or reached exactly once from one queue's head
-- through the pending store and the link macros, and the walk ends at the
-- tail register.
function ownership_holds() : boolean;
  var holders : array [address_t] of 0..ADDRESSES;
  var a : address_t;
begin
  for x : address_t do
    holders[x] := 0;
  end;
  for q : queue_t do
    if count[q] > 0 then
      if isundefined(head[q]) | isundefined(tail[q]) then
        return false;
      end;
      a := head[q];
      for i : 0..ADDRESSES-1 do
        if i < count[q] then
          if holders[a] = ADDRESSES then
            return false;
          end;
          holders[a] := holders[a] + 1;
          if i + 1 = count[q] then
            if a != tail[q] then
              return false;
            end;
          elsif pending[q].valid & pending[q].address = a then
            a := pending[q].next;
          elsif isundefined(link[a]) then
            return false;
          else
            a := link[a];
          end;
        end;
      end;
    end;
  end;
  for x : address_t do
    if holders[x] != (free[x] ? 0 : 1) then
      return false;
    end;
  end;
  return true;
end;

invariant "cell ownership"
  ownership_holds();

-- FAULT 2 is exempt, so that its run shows the overwrite itself rather
-- than the stale entry.
invariant "pending word belongs to a queued cell"
  FAULT = 2
  | forall q : queue_t do
      !pending[q].valid
      | (count[q] >= 2
         & !free[pending[q].address]
         & pending[q].address != tail[q]
         & exists i : 0..ADDRESSES-1 do
             i < count[q] & order[q][i] = pending[q].address
           end)
    end;

liveness "can always drain"
  !ingress.valid
  & forall q : queue_t do count[q] = 0 & !pending[q].valid end;

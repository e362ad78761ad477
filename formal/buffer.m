-- Jesi-RXB buffer pipeline

const
  PORTS: 2;
  PRIORITIES: 2;
  CELLS: 12;
  HELD_AHEAD: 2;
  STAGE_DEPTH: 2;
  TAILS: PORTS * PRIORITIES;
  HELD_TOTAL: PORTS * HELD_AHEAD;
  LIMIT: CELLS - TAILS - HELD_TOTAL - PORTS;
  MAX_USED: CELLS - TAILS;

type
  Cell: scalarset(CELLS);
  Port: 0..PORTS-1;
  Priority: 0..PRIORITIES-1;
  Cycle: 0..3;
  HeldIndex: 0..HELD_AHEAD-1;
  StageIndex: 0..STAGE_DEPTH-1;
  Used: 0..MAX_USED;
  Position: 0..MAX_USED;

  -- partition's cell in one cycle
  Offer: enum { IDLE, CELL, CELL_LAST, HIGH_CELL, HIGH_CELL_LAST,
                REFUSED, REFUSED_LAST, ABORT };

  -- fabric at a reader's slot start, with the pair of a final cell's last word
  Fabric: enum { NOT_READY, SHORT, FULL };

  FrameState: enum { NO_FRAME, OPEN, DISCARD };
  ReaderState: enum { SELECT, FETCH, READY };

  Item: record
    closing: boolean;
    priority: Priority;
    first: boolean;
    last: boolean;
    errored: boolean;
    position: Position;
  end;

  Entry: record
    written: boolean;
    next: Cell;
    last: boolean;
    errored: boolean;
  end;

  Tag: record
    port: Port;
    priority: Priority;
    first: boolean;
    position: Position;
  end;

var
  cycle: Cycle;

  -- allocator
  allocated: array [Cell] of boolean;
  held: array [Port] of array [HeldIndex] of Cell;
  held_count: array [Port] of 0..HELD_AHEAD;

  -- link table and cell contents
  entry: array [Cell] of Entry;
  tag: array [Cell] of Tag;

  -- queues
  head: array [Port] of array [Priority] of Cell;
  tail: array [Port] of array [Priority] of Cell;

  -- occupancy
  count: array [Port] of array [Priority] of Used;
  port_total: array [Port] of Used;
  group_total: Used;

  -- cell stages
  stage: array [Port] of array [StageIndex] of Item;
  stage_count: array [Port] of 0..STAGE_DEPTH;
  frame: array [Port] of FrameState;
  frame_priority: array [Port] of Priority;

  -- writers
  writing: array [Port] of boolean;
  write_cell: array [Port] of Cell;
  write_next: array [Port] of Cell;
  write_item: array [Port] of Item;

  -- readers
  reader: array [Port] of ReaderState;
  read_priority: array [Port] of Priority;
  read_next: array [Port] of Cell;
  in_frame: array [Port] of boolean;
  reading: array [Port] of boolean;
  read_cell: array [Port] of Cell;
  free_offset: array [Port] of Cycle;

-- Slot rotation

-- Agent a owns pair (a + cycle) mod 4 and starts a slot at pair 0. Writer p
-- is agent p and reader p is agent 2 + p.

function writer_offset(p: Port): Cycle;
begin
  return (p + cycle) % 4;
end;

function reader_offset(p: Port): Cycle;
begin
  return (2 + p + cycle) % 4;
end;

-- Bookkeeping

function held_cells(): 0..HELD_TOTAL;
var n: 0..HELD_TOTAL;
begin
  n := 0;
  for p: Port do
    n := n + held_count[p];
  end;
  return n;
end;

function pending_items(): 0..PORTS * STAGE_DEPTH;
var n: 0..PORTS * STAGE_DEPTH;
begin
  n := 0;
  for p: Port do
    n := n + stage_count[p];
  end;
  return n;
end;

function allocated_cells(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: Cell do
    if allocated[c] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function unread(p: Port; q: Priority): Position;
begin
  if reading[p] & tag[read_cell[p]].priority = q then
    return count[p][q] - 1;
  else
    return count[p][q];
  endif;
end;

-- Cell stage

procedure stage_push(p: Port; closing: boolean; q: Priority; first: boolean; last: boolean; errored: boolean);
var item: Item;
begin
  item.closing := closing;
  item.priority := q;
  item.first := first;
  item.last := last;
  item.errored := errored;
  item.position := unread(p, q);
  stage[p][stage_count[p]] := item;
  stage_count[p] := stage_count[p] + 1;
end;

procedure stage_pop(p: Port);
begin
  for i := 0 to STAGE_DEPTH - 2 do
    stage[p][i] := stage[p][i + 1];
  end;
  undefine stage[p][STAGE_DEPTH - 1];
  stage_count[p] := stage_count[p] - 1;
end;

startstate "buffer empty"
var taken: boolean;
begin
  cycle := 0;
  undefine held;
  undefine entry;
  undefine tag;
  undefine stage;
  undefine write_cell;
  undefine write_next;
  undefine write_item;
  undefine read_priority;
  undefine read_next;
  undefine read_cell;
  undefine free_offset;
  undefine frame_priority;
  for c: Cell do
    allocated[c] := false;
  end;

  -- give every queue its tail cell
  for p: Port do
    for q: Priority do
      taken := false;
      for c: Cell do
        if !taken & !allocated[c] then
          allocated[c] := true;
          head[p][q] := c;
          tail[p][q] := c;
          taken := true;
        endif;
      end;
      count[p][q] := 0;
    end;
    port_total[p] := 0;
  end;
  group_total := 0;

  -- fill every writer's held cells
  for p: Port do
    held_count[p] := 0;
    for i: HeldIndex do
      taken := false;
      for c: Cell do
        if !taken & !allocated[c] then
          allocated[c] := true;
          held[p][i] := c;
          taken := true;
        endif;
      end;
      held_count[p] := held_count[p] + 1;
    end;
    stage_count[p] := 0;
    frame[p] := NO_FRAME;
    writing[p] := false;
    reader[p] := SELECT;
    in_frame[p] := false;
    reading[p] := false;
  end;
end;

-- One core cycle

function offer_allowed(p: Port; o: Offer): boolean;
begin
  switch o
  case IDLE:
    return true;
  case CELL_LAST:
    return frame[p] = DISCARD | stage_count[p] < STAGE_DEPTH;
  case CELL, REFUSED, REFUSED_LAST:
    return frame[p] != DISCARD & stage_count[p] < STAGE_DEPTH;
  case HIGH_CELL, HIGH_CELL_LAST:
    return frame[p] = NO_FRAME & stage_count[p] < STAGE_DEPTH;
  case ABORT:
    return frame[p] = OPEN;
  endswitch;
end;

function fabric_allowed(f: Fabric): boolean;
var starting: boolean;
begin
  -- A fabric choice matters only at a reader's slot start with a visible
  -- cell, and only one reader starts a slot in any cycle.
  starting := false;
  for p: Port do
    if reader_offset(p) = 0 & reader[p] = READY then
      starting := true;
      if f = SHORT & !entry[read_next[p]].last then
        return false;
      endif;
    endif;
  end;
  return starting | f = NOT_READY;
end;

ruleset offer0: Offer; offer1: Offer; fabric: Fabric do
  rule "core cycle"
    offer_allowed(0, offer0) & offer_allowed(1, offer1) & fabric_allowed(fabric)
  ==>
  var offers: array [Port] of Offer;
  var old_total: Used;
  var granted: 0..PORTS;
  var old_allocated: array [Cell] of boolean;
  var old_entry: array [Cell] of Entry;
  var old_head: array [Port] of array [Priority] of Cell;
  var old_tail: array [Port] of array [Priority] of Cell;
  var old_held_count: array [Port] of 0..HELD_AHEAD;
  var q: Priority;
  var first: boolean;
  var last: boolean;
  var admitted: boolean;
  var item: Item;
  var c: Cell;
  var picked: boolean;
  var refill: array [Port] of boolean;
  begin
    offers[0] := offer0;
    offers[1] := offer1;

    -- sample the registers every unit reads this cycle
    old_total := group_total;
    old_allocated := allocated;
    old_entry := entry;
    old_head := head;
    old_tail := tail;
    old_held_count := held_count;

    -- admit or refuse each offered cell, port 0 first
    granted := 0;
    for p: Port do
      switch offers[p]
      case IDLE:

      case ABORT:

        -- end the newest waiting cell errored, or close the frame
        if stage_count[p] > 0 then
          stage[p][stage_count[p] - 1].last := true;
          stage[p][stage_count[p] - 1].errored := true;
        else
          stage_push(p, true, frame_priority[p], false, true, true);
          count[p][frame_priority[p]] := count[p][frame_priority[p]] + 1;
          port_total[p] := port_total[p] + 1;
          group_total := group_total + 1;
        endif;
        frame[p] := NO_FRAME;
        undefine frame_priority[p];

      else
        last := offers[p] = CELL_LAST | offers[p] = HIGH_CELL_LAST | offers[p] = REFUSED_LAST;
        first := frame[p] = NO_FRAME;
        if first then
          if offers[p] = HIGH_CELL | offers[p] = HIGH_CELL_LAST then
            q := 1;
          else
            q := 0;
          endif;
        elsif frame[p] = OPEN then
          q := frame_priority[p];
        endif;
        admitted := (offers[p] = CELL | offers[p] = CELL_LAST
                     | offers[p] = HIGH_CELL | offers[p] = HIGH_CELL_LAST)
                    & old_total + granted < LIMIT;

        if frame[p] = DISCARD then
          -- ask nothing for the rest of a dropped frame
        elsif admitted then
          granted := granted + 1;
          stage_push(p, false, q, first, last, false);
          count[p][q] := count[p][q] + 1;
          port_total[p] := port_total[p] + 1;
          group_total := group_total + 1;
          frame_priority[p] := q;
          frame[p] := OPEN;
        elsif frame[p] = OPEN then
          -- close a frame refused in mid-frame, past the limit
          stage_push(p, true, q, false, true, true);
          count[p][q] := count[p][q] + 1;
          port_total[p] := port_total[p] + 1;
          group_total := group_total + 1;
          frame[p] := DISCARD;
        else
          -- drop a frame refused at its first cell
          frame[p] := DISCARD;
        endif;

        if last then
          frame[p] := NO_FRAME;
          undefine frame_priority[p];
        endif;
      endswitch;
    end;

    -- start a writer slot or write its entry
    for p: Port do
      if writer_offset(p) = 0 & stage_count[p] > 0 then
        assert held_count[p] > 0 "writer has no held cell at its slot start";
        item := stage[p][0];
        stage_pop(p);
        c := tail[p][item.priority];
        write_cell[p] := c;
        write_next[p] := held[p][0];
        write_item[p] := item;
        writing[p] := true;
        tail[p][item.priority] := held[p][0];
        if held_count[p] > 1 then
          held[p][0] := held[p][1];
        else
          undefine held[p][0];
        endif;
        undefine held[p][1];
        held_count[p] := held_count[p] - 1;
        tag[c].port := p;
        tag[c].priority := item.priority;
        tag[c].first := item.first;
        tag[c].position := item.position;
      endif;
      if writer_offset(p) = 3 & writing[p] then
        c := write_cell[p];
        entry[c].written := true;
        entry[c].next := write_next[p];
        entry[c].last := write_item[p].last;
        entry[c].errored := write_item[p].errored;
        writing[p] := false;
        undefine write_cell[p];
        undefine write_next[p];
        undefine write_item[p];
      endif;
    end;

    for p: Port do

      -- start reading a visible cell
      if reader_offset(p) = 0 & reader[p] = READY & fabric != NOT_READY then
        c := read_next[p];
        q := read_priority[p];
        assert c = old_head[p][q] "reader is not at the queue head";
        assert tag[c].position = 0 "cells read out of order";
        assert tag[c].first = !in_frame[p] "frame read in pieces";
        head[p][q] := old_entry[c].next;
        reading[p] := true;
        read_cell[p] := c;
        if old_entry[c].last then
          if fabric = SHORT then
            free_offset[p] := 0;
          else
            free_offset[p] := 3;
          endif;
          reader[p] := SELECT;
          in_frame[p] := false;
          undefine read_priority[p];
          undefine read_next[p];
        else
          free_offset[p] := 3;
          reader[p] := FETCH;
          in_frame[p] := true;
          read_next[p] := old_entry[c].next;
        endif;

        -- move later cells of the queue up one place
        for other: Cell do
          if other != c & !isundefined(tag[other].port) then
            if tag[other].port = p & tag[other].priority = q then
              tag[other].position := tag[other].position - 1;
            endif;
          endif;
        end;
        for i: StageIndex do
          if i < stage_count[p] then
            if stage[p][i].priority = q then
              stage[p][i].position := stage[p][i].position - 1;
            endif;
          endif;
        end;
        undefine tag[c].position;
      endif;

      -- free after the last word
      if reading[p] & reader_offset(p) = free_offset[p] then
        c := read_cell[p];
        q := tag[c].priority;
        allocated[c] := false;
        undefine entry[c];
        undefine tag[c];
        count[p][q] := count[p][q] - 1;
        port_total[p] := port_total[p] - 1;
        group_total := group_total - 1;
        reading[p] := false;
        undefine read_cell[p];
        undefine free_offset[p];
      endif;

      -- select a queue and fetch the entry
      if reader_offset(p) = 3 then
        if reader[p] = SELECT then
          for pr: Priority do
            if old_head[p][pr] != old_tail[p][pr] then
              reader[p] := FETCH;
              read_priority[p] := pr;
              read_next[p] := old_head[p][pr];
            endif;
          end;
        endif;
        if reader[p] = FETCH then
          if !isundefined(old_entry[read_next[p]].written) then
            reader[p] := READY;
          endif;
        endif;
      endif;
    end;

    -- Refill each writer short of held cells from the bitmap as it stood
    -- at the start of the cycle, so a cell freed now is allocated next cycle.
    for p: Port do
      refill[p] := old_held_count[p] < HELD_AHEAD;
    end;
    for p: Port do
      if refill[p] then
        picked := false;
        for free: Cell do
          if !picked & !old_allocated[free] & !allocated[free] then
            picked := true;
            allocated[free] := true;
            held[p][held_count[p]] := free;
            held_count[p] := held_count[p] + 1;
          endif;
        end;
        assert picked "allocator has no free cell for a writer";
      endif;
    end;

    cycle := (cycle + 1) % 4;
  end;
end;

-- Ownership

function next_in_queue(p: Port; at: Cell): Cell;
begin
  if writing[p] & write_cell[p] = at then
    return write_next[p];
  else
    return entry[at].next;
  endif;
end;

function linked(p: Port; at: Cell): boolean;
begin
  return (writing[p] & write_cell[p] = at) | !isundefined(entry[at].written);
end;

function reaches_tail(p: Port; q: Priority): boolean;
var at: Cell;
var steps: 0..CELLS;
begin
  at := head[p][q];
  steps := 0;
  while at != tail[p][q] do
    if !linked(p, at) | steps = CELLS then
      return false;
    endif;
    at := next_in_queue(p, at);
    steps := steps + 1;
  end;
  return true;
end;

function staged(p: Port; q: Priority): 0..STAGE_DEPTH;
var n: 0..STAGE_DEPTH;
begin
  n := 0;
  for i: StageIndex do
    if i < stage_count[p] then
      if stage[p][i].priority = q then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- count every cell's owners and every queue's cells in one pass
function owners_and_counts_agree(): boolean;
var owners: array [Cell] of 0..CELLS;
var at: Cell;
var length: Used;
begin
  for c: Cell do
    owners[c] := 0;
  end;
  for p: Port do
    for i: HeldIndex do
      if i < held_count[p] then
        owners[held[p][i]] := owners[held[p][i]] + 1;
      endif;
    end;
    if reading[p] then
      owners[read_cell[p]] := owners[read_cell[p]] + 1;
    endif;
    for q: Priority do
      owners[tail[p][q]] := owners[tail[p][q]] + 1;
      at := head[p][q];
      length := 0;
      while at != tail[p][q] do
        owners[at] := owners[at] + 1;
        length := length + 1;
        at := next_in_queue(p, at);
      end;
      if reading[p] then
        if tag[read_cell[p]].priority = q then
          length := length + 1;
        endif;
      endif;
      if count[p][q] != length + staged(p, q) then
        return false;
      endif;
    end;
  end;
  for c: Cell do
    if allocated[c] & owners[c] != 1 | !allocated[c] & owners[c] != 0 then
      return false;
    endif;
  end;
  return true;
end;

invariant "every queue reaches its tail"
  forall p: Port do
    forall q: Priority do
      reaches_tail(p, q)
    end
  end;

invariant "every cell has exactly one owner and the queue counts agree"
  owners_and_counts_agree();

-- Occupancy

invariant "port totals add up"
  forall p: Port do
    port_total[p] = count[p][0] + count[p][1]
  end
  & group_total = port_total[0] + port_total[1];

invariant "group total matches the bitmap"
  group_total = allocated_cells() - TAILS - held_cells() + pending_items();

invariant "group total within the cells"
  group_total <= LIMIT + PORTS;

liveness "the buffer can always drain"
  group_total = 0;

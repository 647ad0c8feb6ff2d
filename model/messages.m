const
  INPUTS: 2;
  PLANES: 2;
  WINDOW: 2;
  CELLS: 4;
  DEPTH: 2;
  ESLOTS: (WINDOW + PLANES - 1) / PLANES;
  SEQMOD: WINDOW;
  HOL_DISCARDS: 1;
  DISABLES: 1;

type
  input_t: scalarset(INPUTS);
  plane_t: 0..PLANES - 1;
  choice_t: 0..PLANES;
  slot_t: 0..ESLOTS - 1;
  seq_t: 0..SEQMOD - 1;
  cell_t: 0..CELLS - 1;
  count_t: 0..CELLS;
  depth_t: 0..DEPTH;
  fate_t: enum { waiting, committed, discarded, delivered };

  message_t: record
    seq: seq_t;
    eslot: slot_t;
    cell: cell_t;
  end;

  queue_t: record
    count: depth_t;
    entry: array [0..DEPTH - 1] of message_t;
  end;

  ingress_t: record
    arrived: count_t;
    seq: seq_t;
    occupancy: array [plane_t] of depth_t;
    reserved: array [plane_t] of array [slot_t] of boolean;
    inflight: 0..WINDOW;
    last: plane_t;
  end;

  slot_state_t: record
    present: boolean;
    seq: seq_t;
    cell: cell_t;
  end;

  egress_t: record
    slot: array [plane_t] of array [input_t] of array [slot_t] of slot_state_t;
    expected: array [input_t] of seq_t;
  end;

var
  ingress: array [input_t] of ingress_t;
  crosspoint: array [plane_t] of array [input_t] of queue_t;
  xcredit: array [plane_t] of array [input_t] of depth_t;
  slot_credit: array [input_t] of array [plane_t] of array [slot_t] of boolean;
  egress: egress_t;
  fate: array [input_t] of array [cell_t] of fate_t;
  plane_enable: array [plane_t] of boolean;
  port_enable: boolean;
  disables_left: 0..DISABLES;
  hol_left: 0..HOL_DISCARDS;

-- queues

procedure push(var queue: queue_t; message: message_t);
begin
  assert queue.count < DEPTH "queue overflow";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  assert queue.count > 0 "pop from an empty queue";
  for k := 1 to DEPTH - 1 do
    queue.entry[k - 1] := queue.entry[k];
  end;
  undefine queue.entry[DEPTH - 1];
  queue.count := queue.count - 1;
end;

-- selection

function free_slot(i: input_t; p: plane_t): boolean;
begin
  return exists s: slot_t do !ingress[i].reserved[p][s] end;
end;

function eligible(i: input_t; p: plane_t): boolean;
begin
  return plane_enable[p]
       & ingress[i].occupancy[p] < DEPTH
       & free_slot(i, p)
       & ingress[i].inflight < WINDOW;
end;

function choose(i: input_t): choice_t;
var
  best: choice_t;
  p: plane_t;
begin
  best := PLANES;
  for step := 1 to PLANES do
    p := (ingress[i].last + step) % PLANES;
    if eligible(i, p) then
      if best = PLANES then
        best := p;
      elsif ingress[i].occupancy[p] < ingress[i].occupancy[best] then
        best := p;
      end;
    end;
  end;
  return best;
end;

function lowest_free(i: input_t; p: plane_t): slot_t;
begin
  for s: slot_t do
    if !ingress[i].reserved[p][s] then
      return s;
    end;
  end;
  error "no free egress slot";
end;

-- ghost counts for the invariants

function slot_owners(i: input_t; p: plane_t; s: slot_t): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for k := 0 to DEPTH - 1 do
    if k < crosspoint[p][i].count then
      if crosspoint[p][i].entry[k].eslot = s then
        n := n + 1;
      end;
    end;
  end;
  if egress.slot[p][i][s].present then
    n := n + 1;
  end;
  if slot_credit[i][p][s] then
    n := n + 1;
  end;
  return n;
end;

function reserved_slots(i: input_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for p: plane_t do
    for s: slot_t do
      if ingress[i].reserved[p][s] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function resolved(i: input_t): boolean;
begin
  return forall c: cell_t do fate[i][c] = discarded | fate[i][c] = delivered end;
end;

function delivered_count(i: input_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for c: cell_t do
    if fate[i][c] = delivered then
      n := n + 1;
    end;
  end;
  return n;
end;

-- reset

startstate "reset"
begin
  for i: input_t do
    ingress[i].arrived := 0;
    ingress[i].seq := 0;
    ingress[i].inflight := 0;
    ingress[i].last := PLANES - 1;
    for p: plane_t do
      ingress[i].occupancy[p] := 0;
      xcredit[p][i] := 0;
      crosspoint[p][i].count := 0;
      undefine crosspoint[p][i].entry;
      for s: slot_t do
        ingress[i].reserved[p][s] := false;
        slot_credit[i][p][s] := false;
        egress.slot[p][i][s].present := false;
        undefine egress.slot[p][i][s].seq;
        undefine egress.slot[p][i][s].cell;
      end;
    end;
    egress.expected[i] := 0;
    for c: cell_t do
      fate[i][c] := waiting;
    end;
  end;
  for p: plane_t do
    plane_enable[p] := true;
  end;
  port_enable := true;
  disables_left := DISABLES;
  hol_left := HOL_DISCARDS;
end;

-- ingress head

ruleset i: input_t do
  rule "commit"
    ingress[i].arrived < CELLS & port_enable & choose(i) != PLANES
  ==>
  var
    p: plane_t;
    message: message_t;
  begin
    p := choose(i);
    message.seq := ingress[i].seq;
    message.eslot := lowest_free(i, p);
    message.cell := ingress[i].arrived;
    assert crosspoint[p][i].count < DEPTH "cell for a full crosspoint";
    push(crosspoint[p][i], message);
    ingress[i].reserved[p][message.eslot] := true;
    ingress[i].occupancy[p] := ingress[i].occupancy[p] + 1;
    ingress[i].inflight := ingress[i].inflight + 1;
    ingress[i].seq := (ingress[i].seq + 1) % SEQMOD;
    ingress[i].last := p;
    fate[i][ingress[i].arrived] := committed;
    ingress[i].arrived := ingress[i].arrived + 1;
  end;

  rule "discard for a disabled port"
    ingress[i].arrived < CELLS & !port_enable
  ==>
  begin
    fate[i][ingress[i].arrived] := discarded;
    ingress[i].arrived := ingress[i].arrived + 1;
  end;

  rule "head-of-line discard"
    ingress[i].arrived < CELLS & hol_left > 0
  ==>
  begin
    fate[i][ingress[i].arrived] := discarded;
    ingress[i].arrived := ingress[i].arrived + 1;
    hol_left := hol_left - 1;
  end;
end;

-- plane

ruleset i: input_t; p: plane_t do
  rule "output read"
    crosspoint[p][i].count > 0
  ==>
  begin
    alias head: crosspoint[p][i].entry[0] do
    alias target: egress.slot[p][i][head.eslot] do
      assert !target.present "cell for an occupied egress slot";
      target.present := true;
      target.seq := head.seq;
      target.cell := head.cell;
    end;
    end;
    pop(crosspoint[p][i]);
    assert xcredit[p][i] < DEPTH "crosspoint credit without a cell";
    xcredit[p][i] := xcredit[p][i] + 1;
  end;

  rule "crosspoint credit"
    xcredit[p][i] > 0
  ==>
  begin
    assert ingress[i].occupancy[p] > 0 "crosspoint credit not expected";
    ingress[i].occupancy[p] := ingress[i].occupancy[p] - 1;
    xcredit[p][i] := xcredit[p][i] - 1;
  end;
end;

-- egress

function matches(i: input_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for p: plane_t do
    for s: slot_t do
      if egress.slot[p][i][s].present then
        if egress.slot[p][i][s].seq = egress.expected[i] then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

ruleset i: input_t; p: plane_t; s: slot_t do
  rule "egress send"
    egress.slot[p][i][s].present & egress.slot[p][i][s].seq = egress.expected[i]
  ==>
  begin
    assert matches(i) = 1 "two cells of a flow hold the expected sequence number";
    alias cell: egress.slot[p][i][s].cell do
      assert fate[i][cell] = committed "cell delivered twice";
      assert forall c: cell_t do c >= cell | fate[i][c] = discarded | fate[i][c] = delivered end
        "cell delivered ahead of an earlier one";
      fate[i][cell] := delivered;
    end;
    egress.expected[i] := (egress.expected[i] + 1) % SEQMOD;
    egress.slot[p][i][s].present := false;
    undefine egress.slot[p][i][s].seq;
    undefine egress.slot[p][i][s].cell;
    assert !slot_credit[i][p][s] "second credit for one egress slot";
    slot_credit[i][p][s] := true;
  end;

  rule "egress slot credit"
    slot_credit[i][p][s]
  ==>
  begin
    assert ingress[i].reserved[p][s] "egress slot credit not expected";
    ingress[i].reserved[p][s] := false;
    ingress[i].inflight := ingress[i].inflight - 1;
    slot_credit[i][p][s] := false;
  end;
end;

-- configuration

ruleset p: plane_t do
  rule "plane disable"
    plane_enable[p] & disables_left > 0
  ==>
  begin
    plane_enable[p] := false;
    disables_left := disables_left - 1;
  end;

  rule "plane enable"
    !plane_enable[p]
  ==>
  begin
    plane_enable[p] := true;
  end;
end;

rule "port disable"
  port_enable & disables_left > 0
==>
begin
  port_enable := false;
  disables_left := disables_left - 1;
end;

rule "port enable"
  !port_enable
==>
begin
  port_enable := true;
end;

rule "all resolved"
  forall i: input_t do resolved(i) end
==>
begin
end;

-- properties

invariant "crosspoint owner"
  forall i: input_t do forall p: plane_t do
    ingress[i].occupancy[p] = crosspoint[p][i].count + xcredit[p][i]
  end end;

invariant "egress slot owner"
  forall i: input_t do forall p: plane_t do forall s: slot_t do
    slot_owners(i, p, s) = (ingress[i].reserved[p][s] ? 1 : 0)
  end end end;

invariant "in-flight count"
  forall i: input_t do ingress[i].inflight = reserved_slots(i) end;

invariant "order"
  forall i: input_t do
    egress.expected[i] = delivered_count(i) % SEQMOD
    & forall c: cell_t do (c < ingress[i].arrived) = (fate[i][c] != waiting) end
  end;

liveness "every cell delivered or discarded"
  forall i: input_t do resolved(i) end;

cover "cell in flight on a disabled plane"
  exists p: plane_t do !plane_enable[p] & exists i: input_t do crosspoint[p][i].count > 0 end end;

cover "cell waits at the egress for an earlier one"
  exists i: input_t do exists p: plane_t do exists s: slot_t do
    egress.slot[p][i][s].present & egress.slot[p][i][s].seq != egress.expected[i]
  end end end;

invariant "one egress slot keeps one cell in a crosspoint"
  ESLOTS > 1 | forall i: input_t do forall p: plane_t do crosspoint[p][i].count <= 1 end end;

cover "crosspoint holds two cells"
  ESLOTS = 1 | exists i: input_t do exists p: plane_t do crosspoint[p][i].count = DEPTH end end;

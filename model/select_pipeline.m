const
  PLANES: 2;
  WINDOW: 3;
  ESLOTS: (WINDOW + PLANES - 1) / PLANES;
  DEPTH: 2;
  BEATS: 3;
  TRANSPORT: 3;
  EGRESS_DELAY: 2;

type
  plane_t: 0..PLANES - 1;
  choice_t: 0..PLANES;
  slot_t: 0..ESLOTS - 1;
  tag_t: 0..ESLOTS;
  beat_t: 0..BEATS;
  stage_t: 0..TRANSPORT - 1;
  egress_stage_t: 0..EGRESS_DELAY - 1;

  entry_t: record
    eslot: slot_t;
    written: beat_t;
  end;

  crosspoint_t: record
    count: 0..DEPTH + 1;
    entry: array [0..DEPTH] of entry_t;
    read: beat_t;
    credit: boolean;
  end;

var
  -- ingress registers
  buffered: 0..2;
  dispatch_wait: 0..BEATS - 1;
  occupancy: array [plane_t] of 0..DEPTH;
  reserved: array [plane_t] of array [slot_t] of boolean;
  inflight: 0..WINDOW;
  last: plane_t;
  plane_enable: array [plane_t] of boolean;
  xp_return: array [plane_t] of boolean;
  eg_return: array [plane_t] of array [slot_t] of boolean;

  -- transport to the plane, plane and plane to egress
  transport: array [plane_t] of array [stage_t] of tag_t;
  crosspoint: array [plane_t] of crosspoint_t;
  xout: array [plane_t] of array [egress_stage_t] of tag_t;

  -- egress
  present: array [plane_t] of array [slot_t] of boolean;
  sending: choice_t;
  sending_slot: slot_t;
  sent: beat_t;

-- selection on the registered values

function eligible(p: plane_t): boolean;
begin
  return plane_enable[p]
       & occupancy[p] < DEPTH
       & (exists s: slot_t do !reserved[p][s] end)
       & inflight < WINDOW;
end;

function choose(): choice_t;
var
  best: choice_t;
  p: plane_t;
begin
  best := PLANES;
  for step := 1 to PLANES do
    p := (last + step) % PLANES;
    if eligible(p) then
      if best = PLANES then
        best := p;
      elsif occupancy[p] < occupancy[best] then
        best := p;
      end;
    end;
  end;
  return best;
end;

function lowest_free(p: plane_t): slot_t;
begin
  for s: slot_t do
    if !reserved[p][s] then
      return s;
    end;
  end;
  error "no free egress slot";
end;

function can_start(p: plane_t): boolean;
begin
  return crosspoint[p].count > 0 & crosspoint[p].read = 0 & crosspoint[p].entry[0].written > 0;
end;

-- ghost owner counts

function xp_owners(p: plane_t): 0..8;
var
  n: 0..8;
begin
  n := crosspoint[p].count;
  for k: stage_t do
    if transport[p][k] != ESLOTS then
      n := n + 1;
    end;
  end;
  if crosspoint[p].credit then
    n := n + 1;
  end;
  if xp_return[p] then
    n := n + 1;
  end;
  return n;
end;

function slot_owners(p: plane_t; s: slot_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for k: stage_t do
    if transport[p][k] = s then
      n := n + 1;
    end;
  end;
  for k := 0 to DEPTH do
    if k < crosspoint[p].count & (k > 0 | crosspoint[p].read = 0) then
      if crosspoint[p].entry[k].eslot = s then
        n := n + 1;
      end;
    end;
  end;
  for k: egress_stage_t do
    if xout[p][k] = s then
      n := n + 1;
    end;
  end;
  if present[p][s] then
    n := n + 1;
  end;
  if eg_return[p][s] then
    n := n + 1;
  end;
  return n;
end;

function reserved_count(): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for p: plane_t do
    for s: slot_t do
      if reserved[p][s] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- reset

startstate "reset"
begin
  buffered := 0;
  dispatch_wait := 0;
  inflight := 0;
  last := PLANES - 1;
  for p: plane_t do
    occupancy[p] := 0;
    plane_enable[p] := true;
    xp_return[p] := false;
    for s: slot_t do
      reserved[p][s] := false;
      eg_return[p][s] := false;
      present[p][s] := false;
    end;
    for k: stage_t do
      transport[p][k] := ESLOTS;
    end;
    for k: egress_stage_t do
      xout[p][k] := ESLOTS;
    end;
    crosspoint[p].count := 0;
    undefine crosspoint[p].entry;
    crosspoint[p].read := 0;
    crosspoint[p].credit := false;
  end;
  sending := PLANES;
  undefine sending_slot;
  sent := 0;
end;

-- one clock cycle

ruleset arrive: boolean; start_mask: 0..3; send: 0..PLANES * ESLOTS; stall: boolean do
  rule "cycle"
    (!arrive | buffered < 2)
    & (forall p: plane_t do ((start_mask >> p) & 1) = 0 | can_start(p) end)
    & (send = PLANES * ESLOTS
       | (sending = PLANES & present[send / ESLOTS][send % ESLOTS]))
    & (!stall | sending != PLANES)
  ==>
  var
    pick: choice_t;
    slot: slot_t;
    commit: boolean;
    next_occupancy: 0..DEPTH + 2;
    next_inflight: 0..WINDOW + 2;
    next_buffered: 0..3;
    credit_wire: array [plane_t] of boolean;
    slot_wire: array [plane_t] of array [slot_t] of boolean;
    arrival: array [plane_t] of tag_t;
    first_write: array [plane_t] of tag_t;
    freed: array [plane_t] of 0..1;
  begin
    -- ingress head and selection, compared on the registered counters
    pick := PLANES;
    commit := false;
    if (buffered > 0 | arrive) & dispatch_wait = 0 then
      pick := choose();
      commit := pick != PLANES;
    end;
    if commit then
      slot := lowest_free(pick);
    else
      undefine slot;
    end;

    -- plane outputs
    for p: plane_t do
      credit_wire[p] := crosspoint[p].credit;
      arrival[p] := xout[p][EGRESS_DELAY - 1];
      for k := EGRESS_DELAY - 1 to 1 by -1 do
        xout[p][k] := xout[p][k - 1];
      end;
      xout[p][0] := ESLOTS;
      if ((start_mask >> p) & 1) = 1 then
        crosspoint[p].read := 1;
        xout[p][0] := crosspoint[p].entry[0].eslot;
      elsif crosspoint[p].read > 0 then
        assert crosspoint[p].entry[0].written > crosspoint[p].read "read overtakes write";
        crosspoint[p].read := crosspoint[p].read + 1;
      end;
      crosspoint[p].credit := false;
      freed[p] := 0;
      if crosspoint[p].read = BEATS then
        freed[p] := 1;
        for k := 1 to DEPTH do
          crosspoint[p].entry[k - 1] := crosspoint[p].entry[k];
        end;
        undefine crosspoint[p].entry[DEPTH];
        crosspoint[p].count := crosspoint[p].count - 1;
        crosspoint[p].read := 0;
        crosspoint[p].credit := true;
      end;
    end;

    -- plane inputs: bank writes, a crosspoint counts a cell from its first beat
    for p: plane_t do
      for k := 0 to DEPTH do
        if k < crosspoint[p].count then
          if crosspoint[p].entry[k].written < BEATS then
            crosspoint[p].entry[k].written := crosspoint[p].entry[k].written + 1;
          end;
        end;
      end;
      first_write[p] := transport[p][TRANSPORT - 1];
      if first_write[p] != ESLOTS then
        assert crosspoint[p].count + freed[p] < DEPTH "crosspoint holds more than two cells";
        crosspoint[p].entry[crosspoint[p].count].eslot := first_write[p];
        crosspoint[p].entry[crosspoint[p].count].written := 1;
        crosspoint[p].count := crosspoint[p].count + 1;
      end;
      for k := TRANSPORT - 1 to 1 by -1 do
        transport[p][k] := transport[p][k - 1];
      end;
      transport[p][0] := ESLOTS;
    end;
    if commit then
      transport[pick][0] := slot;
    end;

    -- egress arrivals and output
    for p: plane_t do
      for s: slot_t do
        slot_wire[p][s] := false;
      end;
    end;
    if send != PLANES * ESLOTS then
      sending := send / ESLOTS;
      sending_slot := send % ESLOTS;
      sent := 0;
    end;
    if sending != PLANES & !stall then
      sent := sent + 1;
      if sent = BEATS then
        present[sending][sending_slot] := false;
        slot_wire[sending][sending_slot] := true;
        sending := PLANES;
        undefine sending_slot;
        sent := 0;
      end;
    end;
    for p: plane_t do
      if arrival[p] != ESLOTS then
        assert !present[p][arrival[p]] "cell for an occupied egress slot";
        present[p][arrival[p]] := true;
      end;
    end;

    -- counter update: next = cur + selected - returned
    next_inflight := inflight;
    if commit then
      next_inflight := next_inflight + 1;
    end;
    for p: plane_t do
      next_occupancy := occupancy[p];
      if pick = p then
        next_occupancy := next_occupancy + 1;
      end;
      if xp_return[p] then
        assert next_occupancy > 0 "crosspoint counter underflow";
        next_occupancy := next_occupancy - 1;
      end;
      assert next_occupancy <= DEPTH "crosspoint counter overflow";
      occupancy[p] := next_occupancy;
      for s: slot_t do
        if eg_return[p][s] then
          assert reserved[p][s] "egress slot credit for a free slot";
          reserved[p][s] := false;
          assert next_inflight > 0 "in-flight counter underflow";
          next_inflight := next_inflight - 1;
        end;
      end;
    end;
    if commit then
      assert !reserved[pick][slot] "egress slot taken twice";
      reserved[pick][slot] := true;
      last := pick;
    end;
    assert next_inflight <= WINDOW "in-flight counter overflow";
    inflight := next_inflight;

    -- credits are registered on arrival
    for p: plane_t do
      xp_return[p] := credit_wire[p];
      for s: slot_t do
        eg_return[p][s] := slot_wire[p][s];
      end;
    end;

    -- buffer and dispatcher
    next_buffered := buffered;
    if arrive then
      next_buffered := next_buffered + 1;
    end;
    if commit then
      next_buffered := next_buffered - 1;
      dispatch_wait := BEATS - 1;
    elsif dispatch_wait > 0 then
      dispatch_wait := dispatch_wait - 1;
    end;
    buffered := next_buffered;
  end;
end;

-- configuration

ruleset p: plane_t do
  rule "plane enable toggle"
    true
  ==>
  begin
    plane_enable[p] := !plane_enable[p];
  end;
end;

-- properties

invariant "crosspoint holds at most two cells"
  forall p: plane_t do crosspoint[p].count <= DEPTH end;

invariant "crosspoint credit owner"
  forall p: plane_t do occupancy[p] = xp_owners(p) end;

invariant "egress slot owner"
  forall p: plane_t do forall s: slot_t do
    slot_owners(p, s) = (reserved[p][s] ? 1 : 0)
  end end;

invariant "in-flight count"
  inflight = reserved_count();

liveness "credits come to rest"
  buffered = 0 & inflight = 0 & sending = PLANES
  & forall p: plane_t do occupancy[p] = 0 & crosspoint[p].count = 0 end;

cover "crosspoint full"
  exists p: plane_t do occupancy[p] = DEPTH end;

cover "credit pending on a full crosspoint"
  exists p: plane_t do occupancy[p] = DEPTH & xp_return[p] end;

cover "window full"
  inflight = WINDOW;

cover "both credits pending"
  exists p: plane_t do xp_return[p] & (exists s: slot_t do eg_return[p][s] end) end;

const
  ENTRIES : 3;

type
  entry_t : scalarset(ENTRIES);
  word_t : 0..1;

  addr_t : enum { ON_DIE, EXTERNAL };
  kind_t : enum { NONE, READ, WRITE_FULL, WRITE_PARTIAL };

  stage_t : record
    valid : boolean;
    kind : kind_t;
    addr : addr_t;
    data : word_t;
    matched : boolean;
    match : entry_t;
    match_full : boolean;
    bypassed : boolean;
  end;

  hazard_t : record
    valid : boolean;
    addr : addr_t;
    full : boolean;
    young : boolean;
  end;

  latest_t : record
    full : boolean;
    data : word_t;
  end;

var
  stage3 : stage_t;
  hazard : array [entry_t] of hazard_t;
  write_buffer : array [entry_t] of word_t;
  pending : array [addr_t] of array [0..ENTRIES-1] of entry_t;
  pending_count : array [addr_t] of 0..ENTRIES;
  latest : array [addr_t] of latest_t;

function is_write(kind : kind_t) : boolean;
begin
  return kind = WRITE_FULL | kind = WRITE_PARTIAL;
end;

function table_full() : boolean;
begin
  return forall e : entry_t do hazard[e].valid end;
end;

-- dispatch decision for the command in stage 3, from the state before the edge
function issues(credit : boolean) : boolean;
begin
  if !stage3.valid | !credit then
    return false;
  end;
  if stage3.kind = READ then
    return !stage3.matched | stage3.match_full | !hazard[stage3.match].valid;
  end;
  return !table_full();
end;

function pending_partial(addr : addr_t) : boolean;
begin
  return exists i : 0..ENTRIES-1 do
    i < pending_count[addr] & !hazard[pending[addr][i]].full
  end;
end;

-- frees from the bank and from ext_queue, oldest write of each address first
procedure apply_frees(free_on_die : boolean; free_external : boolean);
var
  head : entry_t;
begin
  for a : addr_t do
    if (a = ON_DIE & free_on_die) | (a = EXTERNAL & free_external) then
      head := pending[a][0];
      assert hazard[head].valid & hazard[head].addr = a "free of an idle hazard entry";
      assert !hazard[head].young
        | forall e : entry_t do e = head | !hazard[e].valid | hazard[e].addr != a end
        "youngest entry freed before an older one";
      hazard[head].valid := false;
      for i : 0..ENTRIES-1 do
        if i + 1 < pending_count[a] then
          pending[a][i] := pending[a][i + 1];
        else
          undefine pending[a][i];
        end;
      end;
      pending_count[a] := pending_count[a] - 1;
    end;
  end;
end;

procedure clear_stage();
begin
  stage3.valid := false;
  undefine stage3.kind;
  undefine stage3.addr;
  undefine stage3.data;
  undefine stage3.matched;
  undefine stage3.match;
  undefine stage3.match_full;
  undefine stage3.bypassed;
end;

startstate "reset"
begin
  clear_stage();
  for e : entry_t do
    hazard[e].valid := false;
    undefine hazard[e].addr;
    undefine hazard[e].full;
    undefine hazard[e].young;
    undefine write_buffer[e];
  end;
  for a : addr_t do
    undefine pending[a];
    pending_count[a] := 0;
    latest[a].full := true;
    latest[a].data := 0;
  end;
end;

-- one core_clk edge
ruleset kind : kind_t; addr : addr_t; data : word_t; credit : boolean;
        free_on_die : boolean; free_external : boolean; allocated : entry_t do
  rule "edge"
    (kind != NONE | (addr = ON_DIE & data = 0))
    & (kind = WRITE_FULL | kind = WRITE_PARTIAL | data = 0)
    & (!issues(credit) | !is_write(stage3.kind) | !hazard[allocated].valid)
    & (!free_on_die | pending_count[ON_DIE] > 0)
    & (!free_external | pending_count[EXTERNAL] > 0)
  ==>
  var
    issue : boolean;
    advance : boolean;
    match_valid : boolean;
    next : stage_t;
  begin
    issue := issues(credit);
    advance := kind != NONE & (!stage3.valid | issue);
    match_valid := false;
    if stage3.valid & stage3.matched then
      match_valid := hazard[stage3.match].valid;
    end;

    -- stage 3 compare with bypass
    undefine next;
    next.valid := false;
    if advance then
      next.valid := true;
      next.kind := kind;
      next.addr := addr;
      if is_write(kind) then
        next.data := data;
      end;
      next.matched := false;
      next.bypassed := false;
      if issue & is_write(stage3.kind) & stage3.addr = addr then
        next.matched := true;
        next.match := allocated;
        next.match_full := stage3.kind = WRITE_FULL;
        next.bypassed := true;
        cover kind = READ & stage3.kind = WRITE_PARTIAL
          & exists e : entry_t do
            hazard[e].valid & hazard[e].young & hazard[e].addr = addr & hazard[e].full
          end
          "read bypasses a partial write over an older full write";
      else
        for e : entry_t do
          if hazard[e].valid & hazard[e].young & hazard[e].addr = addr then
            assert !next.matched "two youngest entries for one address";
            next.matched := true;
            next.match := e;
            next.match_full := hazard[e].full;
          end;
        end;
      end;
    end;

    -- stage 4 dispatch
    if issue then
      if stage3.kind = READ then
        if stage3.matched & stage3.match_full then
          assert latest[stage3.addr].full "read forwarded past a partial write";
          assert write_buffer[stage3.match] = latest[stage3.addr].data "forwarded read returns stale data";
        else
          assert !pending_partial(stage3.addr) "read issues while an older partial write is unperformed";
          assert pending_count[stage3.addr] = 0 "read issues behind an unperformed write";
        end;
      else
        hazard[allocated].valid := true;
        hazard[allocated].addr := stage3.addr;
        hazard[allocated].full := stage3.kind = WRITE_FULL;
        hazard[allocated].young := true;
        write_buffer[allocated] := stage3.data;
        pending[stage3.addr][pending_count[stage3.addr]] := allocated;
        pending_count[stage3.addr] := pending_count[stage3.addr] + 1;
        latest[stage3.addr].full := stage3.kind = WRITE_FULL;
        latest[stage3.addr].data := stage3.data;

        -- a write that waited at dispatch can be given the entry it matched, freed
        -- meanwhile, and then the allocation must win over the clear
        if stage3.matched & stage3.match != allocated then
          hazard[stage3.match].young := false;
        end;
      end;
    end;

    apply_frees(free_on_die, free_external);

    cover issue & stage3.kind = READ & stage3.matched & stage3.match_full & match_valid
      & !hazard[stage3.match].valid
      & forall e : entry_t do e = stage3.match | hazard[e].valid end
      "forwarded read issues as its entry is freed in a full table";

    if advance then
      stage3 := next;
    elsif issue then
      clear_stage();
    end;

    -- idle entries keep their fields only while stage 3 still refers to them
    for e : entry_t do
      if !hazard[e].valid & !(stage3.valid & stage3.matched & stage3.match = e) then
        undefine hazard[e].addr;
        undefine hazard[e].full;
        undefine hazard[e].young;
        undefine write_buffer[e];
      end;
    end;
  end;
endruleset;

cover "read held on a partial match taken from the bypass"
  stage3.valid & stage3.kind = READ & stage3.bypassed & !stage3.match_full
  & hazard[stage3.match].valid
  & exists e : entry_t do
    hazard[e].valid & !hazard[e].young & hazard[e].addr = stage3.addr & hazard[e].full
  end;

cover "write held on a full table"
  stage3.valid & is_write(stage3.kind) & table_full();

invariant "one youngest entry per address"
  forall e : entry_t do
    forall f : entry_t do
      e = f | !hazard[e].valid | !hazard[f].valid | hazard[e].addr != hazard[f].addr
      | !hazard[e].young | !hazard[f].young
    end
  end;

invariant "every unperformed write has its entry"
  forall a : addr_t do
    forall i : 0..ENTRIES-1 do
      i >= pending_count[a] | (hazard[pending[a][i]].valid & hazard[pending[a][i]].addr = a)
    end
  end;

liveness "dispatch drains"
  !stage3.valid & forall e : entry_t do !hazard[e].valid end;

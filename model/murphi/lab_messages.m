const
  ENTRIES : 2;
  ROB_SIZE : 3;
  BANK_DEPTH : 2;
  EXT_DEPTH : 2;
  MEM_DEPTH : 1;
  SLOTS : 3;

type
  entry_t : scalarset(ENTRIES);
  rob_t : 0..ROB_SIZE-1;
  word_t : 0..1;

  addr_t : enum { ON_DIE, EXTERNAL };
  op_t : enum { READ, WRITE_FULL, WRITE_PARTIAL };
  owner_t : enum { OWNER_BANK, OWNER_HEAD, OWNER_EXT };
  rob_state_t : enum { WAIT_RETURN, WAIT_EXT, ROB_DONE };

  command_t : record
    valid : boolean;
    op : op_t;
    addr : addr_t;
    data : word_t;
  end;

  hazard_t : record
    valid : boolean;
    addr : addr_t;
    full : boolean;
    young : boolean;
  end;

  request_t : record
    write : boolean;
    entry : entry_t;
    data : word_t;
    rob : rob_t;
  end;

  completion_t : record
    rob : rob_t;
    data : word_t;
  end;

  slot_t : record
    owner : owner_t;
    rob : rob_t;
    data : word_t;
  end;

  rob_entry_t : record
    state : rob_state_t;
    expect : word_t;
  end;

var
  command : command_t;
  hazard : array [entry_t] of hazard_t;
  write_buffer : array [entry_t] of word_t;
  shadow : array [addr_t] of word_t;

  bank_queue : array [0..BANK_DEPTH-1] of request_t;
  bank_count : 0..BANK_DEPTH;
  return_buffer : array [0..BANK_DEPTH-1] of completion_t;
  return_count : 0..BANK_DEPTH;
  bank_memory : word_t;
  free_queue : array [0..ENTRIES-1] of entry_t;
  free_count : 0..ENTRIES;

  ext_queue : array [0..EXT_DEPTH-1] of request_t;
  ext_count : 0..EXT_DEPTH;
  mem_request : array [0..MEM_DEPTH-1] of request_t;
  mem_request_count : 0..MEM_DEPTH;
  mem_response : array [0..MEM_DEPTH-1] of completion_t;
  mem_response_count : 0..MEM_DEPTH;
  ext_memory : word_t;

  slots : array [0..SLOTS-1] of slot_t;
  slot_count : 0..SLOTS;

  rob : array [rob_t] of rob_entry_t;
  rob_count : 0..ROB_SIZE;

function has_match(addr : addr_t) : boolean;
begin
  return exists e : entry_t do
    hazard[e].valid & hazard[e].young & hazard[e].addr = addr
  end;
end;

function match_full(addr : addr_t) : boolean;
begin
  return exists e : entry_t do
    hazard[e].valid & hazard[e].young & hazard[e].addr = addr & hazard[e].full
  end;
end;

function bank_room() : boolean;
begin
  return bank_count + return_count < BANK_DEPTH;
end;

procedure release(e : entry_t);
begin
  assert hazard[e].valid "free of an idle hazard entry";
  hazard[e].valid := false;
  undefine hazard[e].addr;
  undefine hazard[e].full;
  undefine hazard[e].young;
  undefine write_buffer[e];
end;

procedure push_slot(owner : owner_t);
begin
  slots[slot_count].owner := owner;
  slot_count := slot_count + 1;
end;

procedure push_rob(state : rob_state_t; expect : word_t);
begin
  rob[rob_count].state := state;
  if state != ROB_DONE then
    rob[rob_count].expect := expect;
  end;
  rob_count := rob_count + 1;
end;

procedure complete(r : rob_t; state : rob_state_t; data : word_t);
begin
  assert r < rob_count & rob[r].state = state "completion for an entry that awaits none";
  assert data = rob[r].expect "read returns stale data";
  rob[r].state := ROB_DONE;
  undefine rob[r].expect;
end;

procedure clear_command();
begin
  command.valid := false;
  undefine command.op;
  undefine command.addr;
  undefine command.data;
end;

startstate "reset"
begin
  clear_command();
  for e : entry_t do
    hazard[e].valid := false;
    undefine hazard[e].addr;
    undefine hazard[e].full;
    undefine hazard[e].young;
    undefine write_buffer[e];
  end;
  for a : addr_t do
    shadow[a] := 0;
  end;

  undefine bank_queue;
  bank_count := 0;
  undefine return_buffer;
  return_count := 0;
  bank_memory := 0;
  undefine free_queue;
  free_count := 0;

  undefine ext_queue;
  ext_count := 0;
  undefine mem_request;
  mem_request_count := 0;
  undefine mem_response;
  mem_response_count := 0;
  ext_memory := 0;

  undefine slots;
  slot_count := 0;
  undefine rob;
  rob_count := 0;
end;

-- host
ruleset op : op_t; addr : addr_t; data : word_t do
  rule "command arrives"
    !command.valid & (op != READ | data = 0)
  ==>
  begin
    command.valid := true;
    command.op := op;
    command.addr := addr;
    if op != READ then
      command.data := data;
    end;
  end;
endruleset;

-- dispatch
ruleset e : entry_t do
  rule "forward read"
    command.valid & command.op = READ & rob_count < ROB_SIZE & slot_count < SLOTS
    & hazard[e].valid & hazard[e].young & hazard[e].addr = command.addr & hazard[e].full
  ==>
  begin
    slots[slot_count].rob := rob_count;
    slots[slot_count].data := write_buffer[e];
    cover command.addr = EXTERNAL "read forwarded from an external write";
    push_slot(OWNER_HEAD);
    push_rob(WAIT_RETURN, shadow[command.addr]);
    clear_command();
  end;
endruleset;

rule "issue read"
  command.valid & command.op = READ & rob_count < ROB_SIZE & slot_count < SLOTS
  & !has_match(command.addr)
  & (command.addr = ON_DIE ? bank_room() : ext_count < EXT_DEPTH)
==>
begin
  if command.addr = ON_DIE then
    bank_queue[bank_count].write := false;
    bank_queue[bank_count].rob := rob_count;
    bank_count := bank_count + 1;
    push_slot(OWNER_BANK);
    push_rob(WAIT_RETURN, shadow[command.addr]);
  else
    ext_queue[ext_count].write := false;
    ext_queue[ext_count].rob := rob_count;
    ext_count := ext_count + 1;
    push_slot(OWNER_EXT);
    push_rob(WAIT_EXT, shadow[command.addr]);
  end;
  clear_command();
end;

ruleset e : entry_t do
  rule "issue write"
    command.valid & command.op != READ & rob_count < ROB_SIZE & slot_count < SLOTS
    & !hazard[e].valid
    & (command.addr = ON_DIE ? bank_room() : ext_count < EXT_DEPTH)
  ==>
  begin
    for older : entry_t do
      if hazard[older].valid & hazard[older].young & hazard[older].addr = command.addr then
        hazard[older].young := false;
      end;
    end;
    hazard[e].valid := true;
    hazard[e].addr := command.addr;
    hazard[e].full := command.op = WRITE_FULL;
    hazard[e].young := true;
    write_buffer[e] := command.data;

    if command.addr = ON_DIE then
      bank_queue[bank_count].write := true;
      bank_queue[bank_count].entry := e;
      bank_queue[bank_count].data := command.data;
      bank_count := bank_count + 1;
    else
      ext_queue[ext_count].write := true;
      ext_queue[ext_count].entry := e;
      ext_count := ext_count + 1;
    end;

    shadow[command.addr] := command.data;
    push_slot(OWNER_BANK);
    push_rob(ROB_DONE, command.data);
    clear_command();
  end;
endruleset;

-- a cycle in which nothing issues still launches a slot, owned by the bank in rotation
rule "idle slot"
  slot_count < SLOTS
==>
begin
  push_slot(OWNER_BANK);
end;

-- bank
rule "bank performs"
  bank_count > 0
==>
begin
  if bank_queue[0].write then
    bank_memory := bank_queue[0].data;
    for i : 0..ENTRIES-1 do
      if i < free_count then
        assert free_queue[i] != bank_queue[0].entry "second free for one hazard entry";
      end;
    end;
    free_queue[free_count] := bank_queue[0].entry;
    free_count := free_count + 1;
  else
    return_buffer[return_count].rob := bank_queue[0].rob;
    return_buffer[return_count].data := bank_memory;
    return_count := return_count + 1;
  end;

  for i : 0..BANK_DEPTH-1 do
    if i + 1 < bank_count then
      bank_queue[i] := bank_queue[i + 1];
    else
      undefine bank_queue[i];
    end;
  end;
  bank_count := bank_count - 1;
end;

rule "bank free arrives"
  free_count > 0
==>
begin
  release(free_queue[0]);
  for i : 0..ENTRIES-1 do
    if i + 1 < free_count then
      free_queue[i] := free_queue[i + 1];
    else
      undefine free_queue[i];
    end;
  end;
  free_count := free_count - 1;
end;

-- the bank fills a slot at its tap, and the reorder buffer writes it two cycles later
rule "slot reaches reorder buffer"
  slot_count > 0
==>
begin
  if slots[0].owner = OWNER_HEAD then
    complete(slots[0].rob, WAIT_RETURN, slots[0].data);
  elsif slots[0].owner = OWNER_BANK & return_count > 0 then
    complete(return_buffer[0].rob, WAIT_RETURN, return_buffer[0].data);
    for i : 0..BANK_DEPTH-1 do
      if i + 1 < return_count then
        return_buffer[i] := return_buffer[i + 1];
      else
        undefine return_buffer[i];
      end;
    end;
    return_count := return_count - 1;
  elsif mem_response_count > 0 then
    cover slots[0].owner = OWNER_BANK "external data in an unused bank slot";
    complete(mem_response[0].rob, WAIT_EXT, mem_response[0].data);
    for i : 0..MEM_DEPTH-1 do
      if i + 1 < mem_response_count then
        mem_response[i] := mem_response[i + 1];
      else
        undefine mem_response[i];
      end;
    end;
    mem_response_count := mem_response_count - 1;
  end;

  for i : 0..SLOTS-1 do
    if i + 1 < slot_count then
      slots[i] := slots[i + 1];
    else
      undefine slots[i];
    end;
  end;
  slot_count := slot_count - 1;
end;

-- external memory
rule "ext_queue sends"
  ext_count > 0 & mem_request_count < MEM_DEPTH
==>
begin
  mem_request[mem_request_count] := ext_queue[0];
  if ext_queue[0].write then
    assert hazard[ext_queue[0].entry].valid "external write data read from a freed slot";
    mem_request[mem_request_count].data := write_buffer[ext_queue[0].entry];
    release(ext_queue[0].entry);
    undefine mem_request[mem_request_count].entry;
  end;
  mem_request_count := mem_request_count + 1;

  for i : 0..EXT_DEPTH-1 do
    if i + 1 < ext_count then
      ext_queue[i] := ext_queue[i + 1];
    else
      undefine ext_queue[i];
    end;
  end;
  ext_count := ext_count - 1;
end;

rule "dram performs"
  mem_request_count > 0 & (mem_request[0].write | mem_response_count < MEM_DEPTH)
==>
begin
  if mem_request[0].write then
    ext_memory := mem_request[0].data;
  else
    mem_response[mem_response_count].rob := mem_request[0].rob;
    mem_response[mem_response_count].data := ext_memory;
    mem_response_count := mem_response_count + 1;
  end;

  for i : 0..MEM_DEPTH-1 do
    if i + 1 < mem_request_count then
      mem_request[i] := mem_request[i + 1];
    else
      undefine mem_request[i];
    end;
  end;
  mem_request_count := mem_request_count - 1;
end;

-- in-order drain
-- reorder indices are renumbered from the head after each drain, which keeps the
-- head at zero and does not change which command owns which entry
rule "response leaves"
  rob_count > 0 & rob[0].state = ROB_DONE
==>
begin
  for r : rob_t do
    if r + 1 < rob_count then
      rob[r] := rob[r + 1];
    else
      undefine rob[r];
    end;
  end;
  rob_count := rob_count - 1;

  for i : 0..BANK_DEPTH-1 do
    if i < bank_count & !bank_queue[i].write then
      bank_queue[i].rob := bank_queue[i].rob - 1;
    end;
    if i < return_count then
      return_buffer[i].rob := return_buffer[i].rob - 1;
    end;
  end;
  for i : 0..EXT_DEPTH-1 do
    if i < ext_count & !ext_queue[i].write then
      ext_queue[i].rob := ext_queue[i].rob - 1;
    end;
  end;
  for i : 0..MEM_DEPTH-1 do
    if i < mem_request_count & !mem_request[i].write then
      mem_request[i].rob := mem_request[i].rob - 1;
    end;
    if i < mem_response_count then
      mem_response[i].rob := mem_response[i].rob - 1;
    end;
  end;
  for i : 0..SLOTS-1 do
    if i < slot_count & slots[i].owner = OWNER_HEAD then
      slots[i].rob := slots[i].rob - 1;
    end;
  end;
end;

cover "read waits behind a partial write"
  command.valid & command.op = READ & has_match(command.addr) & !match_full(command.addr);

cover "write stalls on a full table"
  command.valid & command.op != READ & forall e : entry_t do hazard[e].valid end;

invariant "one youngest entry per address"
  forall e : entry_t do
    forall f : entry_t do
      e = f | !hazard[e].valid | !hazard[f].valid | hazard[e].addr != hazard[f].addr
      | !hazard[e].young | !hazard[f].young
    end
  end;

liveness "every command completes"
  !command.valid & rob_count = 0 & slot_count = 0 & bank_count = 0 & return_count = 0
  & ext_count = 0 & mem_request_count = 0 & mem_response_count = 0 & free_count = 0
  & forall e : entry_t do !hazard[e].valid end;

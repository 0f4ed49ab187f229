const
  ADDRESSES: 2;
  VALUES: 3;

type
  address_t: 0..ADDRESSES-1;
  value_t: 0..VALUES-1;
  command_t: enum { MODE, WINDOW_READ, WINDOW_WRITE, COUNTER_READ };
  fabric_state_t: enum { F_IDLE, F_REQ, F_WAIT_ACK_LOW, F_ERROR };
  core_state_t: enum { C_IDLE, C_DRAIN, C_ISSUE, C_ACK };

  -- mode stands for CTRL and OPMAP together, 0 being their reset value
  payload_t: record
    command: command_t;
    address: address_t;
    data: value_t;
  end;

  transfer_t: record
    pending: boolean;
    command: command_t;
    address: address_t;
    data: value_t;
  end;

  row_op_t: record
    valid: boolean;
    write: boolean;
    address: address_t;
    data: value_t;
  end;

var
  -- fabric (hclk, hresetn)
  hreset: boolean;
  fabric_state: fabric_state_t;
  fabric_req: boolean;
  payload: payload_t;
  fabric_rsp: value_t;
  fabric_mode: value_t;
  reload_pending: boolean;
  reload_running: boolean;
  transfer: transfer_t;
  fabric_ack_sync: boolean;
  fabric_core_in_reset_sync: boolean;

  -- core (clk_core, rst_core_n)
  core_reset: boolean;
  fabric_rst: boolean;
  core_req_sync: boolean;
  core_state: core_state_t;
  armed: boolean;
  ack: boolean;
  rsp_data: value_t;
  core_mode: value_t;
  row_op: row_op_t;
  memory: array [address_t] of value_t;

  -- what the checks compare against, no hardware
  sent: payload_t;
  taken: payload_t;
  taken_current: boolean;
  ack_current: boolean;
  ack_sync_current: boolean;
  calm: boolean;

function quiet(): boolean;
begin
  return !hreset & !fabric_rst & !core_reset
       & fabric_state = F_IDLE & !reload_pending & !transfer.pending
       & core_state = C_IDLE & !row_op.valid
       & core_req_sync = fabric_req & fabric_ack_sync = ack
       & fabric_core_in_reset_sync = core_reset;
end;

-- whatever the core holds or acknowledges belongs to an older command from here on
procedure forget_command();
begin
  if core_state != C_IDLE then
    taken_current := false;
  end;
  if ack then
    ack_current := false;
  end;
  if fabric_ack_sync then
    ack_sync_current := false;
  end;
end;

procedure start_command(command: command_t; address: address_t; data: value_t);
begin
  payload.command := command;
  payload.address := address;
  payload.data := data;
  sent := payload;
  forget_command();
  fabric_req := true;
  fabric_state := F_REQ;
end;

procedure raise_ack();
begin
  ack := true;
  ack_current := taken_current;
  core_state := C_ACK;
end;

procedure drop_command();
begin
  core_state := C_IDLE;
  ack := false;
  undefine taken;
  undefine taken_current;
  undefine ack_current;
end;

-- every level of the synchronized req lasts a clk_core cycle, so the core arms
-- before it can change again. A low req seen during hresetn counts, because the
-- reload after hresetn can reach the core before its synchronized hresetn ends.
procedure core_cycle();
begin
  if !core_reset & core_state = C_IDLE & !armed & !core_req_sync then
    armed := true;
  end;
end;

-- synchronizer flops have no reset and start at any value
ruleset req_flop: boolean; ack_flop: boolean; reset_flop: boolean; hresetn_flop: boolean do
  startstate "power on"
  begin
    hreset := true;
    fabric_state := F_IDLE;
    fabric_req := false;
    undefine payload;
    undefine fabric_rsp;
    fabric_mode := 0;
    reload_pending := true;
    undefine reload_running;
    undefine transfer;
    transfer.pending := false;
    fabric_ack_sync := ack_flop;
    fabric_core_in_reset_sync := reset_flop;

    core_reset := true;
    fabric_rst := hresetn_flop;
    core_req_sync := req_flop;
    core_state := C_IDLE;
    armed := false;
    ack := false;
    undefine rsp_data;
    core_mode := 0;
    undefine row_op;
    row_op.valid := false;
    for a: address_t do
      memory[a] := 0;
    end;

    undefine sent;
    undefine taken;
    undefine taken_current;
    undefine ack_current;
    if ack_flop then
      ack_sync_current := false;
    else
      undefine ack_sync_current;
    end;
    calm := false;
  end;
end;

-- synchronizers, each a delay of any length

rule "req reaches core"
  core_req_sync != fabric_req
==>
begin
  core_req_sync := fabric_req;
  if core_req_sync then
    assert core_reset | core_state = C_IDLE "req rises while the core serves a command";
  end;
  core_cycle();
end;

rule "ack reaches fabric"
  fabric_ack_sync != ack
==>
begin
  fabric_ack_sync := ack;
  if ack then
    assert hreset | fabric_state = F_REQ | fabric_state = F_ERROR "ack rises with no command waiting";
    ack_sync_current := ack_current;
  else
    undefine ack_sync_current;
  end;
end;

rule "core_in_reset reaches fabric"
  fabric_core_in_reset_sync != core_reset
==>
begin
  fabric_core_in_reset_sync := core_reset;
  if core_reset then
    reload_pending := true;
  end;
end;

-- hresetn in the core drops a command that has not issued its row operation
-- and leaves an issued one to finish in the bank without an acknowledge
rule "hresetn reaches core"
  fabric_rst != hreset
==>
begin
  fabric_rst := hreset;
  if fabric_rst then
    core_mode := 0;
    drop_command();
  end;
  core_cycle();
end;

-- resets, each held until the other side has seen it and its handshake is idle

rule "hresetn asserted"
  !hreset & !calm
==>
begin
  hreset := true;
  fabric_state := F_IDLE;
  fabric_req := false;
  undefine fabric_rsp;
  fabric_mode := 0;
  reload_pending := true;
  undefine reload_running;
  undefine transfer;
  transfer.pending := false;
  forget_command();
end;

rule "hresetn released"
  hreset & fabric_rst & !core_req_sync & !fabric_ack_sync
==>
begin
  hreset := false;
end;

-- a row write at the edge of assertion either lands whole or is lost
ruleset lands: boolean do
  rule "rst_core_n asserted"
    !core_reset & !calm & (row_op.valid | !lands)
  ==>
  begin
    core_reset := true;
    if row_op.valid & lands & row_op.write then
      memory[row_op.address] := row_op.data;
    end;
    undefine row_op;
    row_op.valid := false;
    core_mode := 0;
    drop_command();
    armed := false;
  end;
end;

rule "rst_core_n released"
  core_reset & fabric_core_in_reset_sync & !fabric_req & !core_req_sync & !fabric_ack_sync
==>
begin
  core_reset := false;
  core_cycle();
end;

rule "no more resets"
  !calm
==>
begin
  calm := true;
end;

-- software transfers that need the core

ruleset command: command_t; address: address_t; data: value_t do
  rule "transfer arrives"
    !hreset & !transfer.pending
    & (command = WINDOW_READ | command = WINDOW_WRITE | address = 0)
    & (command = MODE | command = WINDOW_WRITE | data = 0)
  ==>
  begin
    transfer.pending := true;
    transfer.command := command;
    transfer.address := address;
    transfer.data := data;
  end;
end;

-- fabric

rule "fabric sends reload"
  !hreset & fabric_state = F_IDLE & reload_pending & !fabric_core_in_reset_sync
==>
begin
  reload_pending := false;
  reload_running := true;
  start_command(MODE, 0, fabric_mode);
end;

rule "fabric sends transfer"
  !hreset & fabric_state = F_IDLE & transfer.pending & !reload_pending & !fabric_core_in_reset_sync
==>
begin
  if transfer.command = MODE then
    fabric_mode := transfer.data;
  end;
  reload_running := false;
  start_command(transfer.command, transfer.address, transfer.data);
end;

-- the register keeps a mode written while the core is in reset, the reload delivers it
rule "fabric refuses transfer"
  !hreset & fabric_state = F_IDLE & transfer.pending & fabric_core_in_reset_sync
==>
begin
  if transfer.command = MODE then
    fabric_mode := transfer.data;
  end;
  undefine transfer;
  transfer.pending := false;
end;

rule "fabric takes ack"
  !hreset & fabric_state = F_REQ & fabric_ack_sync
==>
begin
  assert ack_sync_current "acknowledge taken for another command";
  if payload.command = WINDOW_READ then
    fabric_rsp := rsp_data;
  end;
  fabric_req := false;
  fabric_state := F_WAIT_ACK_LOW;
end;

rule "fabric sees core reset"
  !hreset & fabric_state = F_REQ & !fabric_ack_sync & fabric_core_in_reset_sync
==>
begin
  fabric_req := false;
  fabric_state := F_ERROR;
end;

rule "fabric responds okay"
  !hreset & fabric_state = F_WAIT_ACK_LOW & !fabric_ack_sync
==>
begin
  if payload.command = MODE & !core_reset & !reload_pending then
    assert core_mode = fabric_mode "core mode differs from the fabric after a mode command";
  end;
  if !reload_running then
    if transfer.command = WINDOW_WRITE then
      assert memory[transfer.address] = transfer.data "window write acknowledged without effect";
    end;
    if transfer.command = WINDOW_READ then
      assert fabric_rsp = memory[transfer.address] "window read returned another value";
    end;
    undefine transfer;
    transfer.pending := false;
  end;
  undefine fabric_rsp;
  undefine reload_running;
  fabric_state := F_IDLE;
end;

rule "fabric responds error"
  !hreset & fabric_state = F_ERROR & !fabric_ack_sync
==>
begin
  if !reload_running then
    undefine transfer;
    transfer.pending := false;
  end;
  undefine reload_running;
  fabric_state := F_IDLE;
end;

-- core

rule "core takes command"
  !core_reset & !fabric_rst & core_state = C_IDLE & armed & core_req_sync
==>
begin
  taken := sent;
  taken_current := fabric_req;
  assert payload = taken "payload differs from the command sent";
  armed := false;
  if payload.command = COUNTER_READ then
    raise_ack();
  else
    core_state := C_DRAIN;
  end;
end;

rule "core drained"
  !core_reset & !fabric_rst & core_state = C_DRAIN & !row_op.valid
==>
begin
  assert payload = taken "payload changed under the core";
  if payload.command = MODE then
    core_mode := payload.data;
    raise_ack();
  else
    row_op.valid := true;
    row_op.write := payload.command = WINDOW_WRITE;
    row_op.address := payload.address;
    if row_op.write then
      row_op.data := payload.data;
    end;
    core_state := C_ISSUE;
  end;
end;

rule "row operation leaves b2"
  !core_reset & row_op.valid
==>
begin
  if core_state = C_ISSUE then
    rsp_data := memory[row_op.address];
    raise_ack();
  end;
  if row_op.write then
    memory[row_op.address] := row_op.data;
  end;
  undefine row_op;
  row_op.valid := false;
end;

rule "core drops ack"
  !core_reset & !fabric_rst & core_state = C_ACK & !core_req_sync
==>
begin
  drop_command();
  undefine rsp_data;
  armed := true;
end;

invariant "core mode equals fabric mode when quiet"
  quiet() -> core_mode = fabric_mode;

liveness "handshake returns to quiet"
  quiet();

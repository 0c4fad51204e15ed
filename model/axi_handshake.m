-- AXI-to-clk request and response handshake, one rule per clk edge

-- axi_aclk is clk divided by two and in phase, so every other clk edge is also
-- an axi_aclk edge. Register and memory contents are left out. Each copy of a
-- request carries ghost fields that say which transfer it belongs to, and the
-- checks compare them with what the master has asked for.

const
  CLK_MIN_RESET: 4;
  AXI_MIN_RESET: 4;
  LONGEST_COUNT: 4;
  CLK_LOGIC_DELAY: 2;
  SLVERR_ON_RESET: 1;
  ABORT_HELD: 1;
  WAIT_FOR_IDLE: 1;
  CLEAR_CYCLES: 2;

type
  ResetLength: 0..LONGEST_COUNT;
  DelayLength: 0..2;
  ClearCount: 0..CLEAR_CYCLES;
  Phase: enum { IDLE, EXECUTE, WAIT_MEMORY, ACKNOWLEDGE };
  WriteOffer: enum { NO_HALF, ADDRESS_HALF, DATA_HALF, BOTH_HALVES };

  -- two flops of aff_sync, the LOGIC_DELAY flops, then the leaf (logic stage)
  -- and the ready stage of aff_reset
  ResetPipe: record
    port_low: boolean;
    length: ResetLength;
    first: boolean;
    sync: boolean;
    delay: array [1..2] of boolean;
    logic_stage: boolean;
    ready_stage: boolean;
  end;

  -- which transfer a copy belongs to: old is set once the master has begun a
  -- newer transfer of the same direction
  Ghost: record
    write: boolean;
    old: boolean;
  end;

var
  phase_axi: boolean;
  resets_allowed: boolean;

  clk_reset: ResetPipe;
  axi_reset: ResetPipe;

  -- clk side (aff_registers)
  clear_pending: boolean;
  clear_active: boolean;
  clear_count: ClearCount;
  clk_ready: boolean;
  phase: Phase;
  request: Ghost;
  ack: boolean;
  ack_ghost: Ghost;

  -- AXI side (aff_axi_slave)
  write_address_held: boolean;
  write_data_held: boolean;
  read_address_held: boolean;
  held_address_old: boolean;
  held_data_old: boolean;
  held_read_old: boolean;
  req_valid: boolean;
  req: Ghost;
  req_taken: boolean;
  bvalid: boolean;
  bresp_error: boolean;
  b_old: boolean;
  rvalid: boolean;
  rresp_error: boolean;
  r_old: boolean;
  awready: boolean;
  wready: boolean;
  arready: boolean;

  -- master
  awvalid: boolean;
  wvalid: boolean;
  arvalid: boolean;
  address_sent: boolean;
  data_sent: boolean;
  write_open: boolean;
  read_open: boolean;

  -- effects of the master's newest write on the clk side
  write_performed: boolean;
  write_live: boolean;
  read_performed: boolean;

  -- the master's newest transfer was accepted before a clk logic reset
  write_cut: boolean;
  read_cut: boolean;

-- Reset pipeline

function logic_reset(pipe: ResetPipe): boolean;
begin
  return pipe.logic_stage;
end;

-- Every stage of the pipeline joins the ready reset
function ready_reset(pipe: ResetPipe; logic_delay: DelayLength): boolean;
begin
  return pipe.sync
         | (logic_delay >= 1 & pipe.delay[1])
         | (logic_delay = 2 & pipe.delay[2])
         | pipe.logic_stage
         | pipe.ready_stage;
end;

function early_reset(pipe: ResetPipe; logic_delay: DelayLength): boolean;
begin
  if logic_delay = 0 then
    return pipe.sync;
  end;
  return pipe.delay[logic_delay];
end;

-- A logic reset is on its way or acting
function reset_coming(pipe: ResetPipe): boolean;
begin
  return pipe.sync | pipe.delay[1] | pipe.delay[2] | pipe.logic_stage;
end;

procedure step_reset(var pipe: ResetPipe; port_low: boolean; logic_delay: DelayLength);
var
  sync: boolean;
  early: boolean;
  logic_stage: boolean;
begin
  sync := pipe.sync;
  early := early_reset(pipe, logic_delay);
  logic_stage := pipe.logic_stage;
  pipe.sync := pipe.first;
  pipe.first := port_low;
  if logic_delay = 2 then pipe.delay[2] := pipe.delay[1]; end;
  if logic_delay >= 1 then pipe.delay[1] := sync; end;
  pipe.logic_stage := early;
  pipe.ready_stage := logic_stage;
  if port_low then
    if pipe.length < LONGEST_COUNT then pipe.length := pipe.length + 1; end;
  else
    pipe.length := 0;
  end;
  pipe.port_low := port_low;
end;

-- A reset port stays low for at least the minimum length once it falls
function port_choice_ok(pipe: ResetPipe; port_low: boolean; minimum: ResetLength): boolean;
begin
  if pipe.port_low & pipe.length < minimum then
    return port_low;
  end;
  return resets_allowed | !port_low;
end;

-- clk side outputs

function clk_idle(): boolean;
begin
  return phase = IDLE;
end;

function idle_seen(): boolean;
begin
  return WAIT_FOR_IDLE = 0 | clk_idle();
end;

-- Master

function write_waiting(): boolean;
begin
  return write_open & address_sent & data_sent;
end;

function master_idle(): boolean;
begin
  return !write_open & !read_open;
end;

-- Ghost copies of the master's previous transfers become old when it opens a new one

procedure age_write(var ghost: Ghost);
begin
  if !isundefined(ghost.write) then
    if ghost.write then ghost.old := true; end;
  end;
end;

procedure age_read(var ghost: Ghost);
begin
  if !isundefined(ghost.write) then
    if !ghost.write then ghost.old := true; end;
  end;
end;

procedure age_flag(var old: boolean);
begin
  if !isundefined(old) then old := true; end;
end;

-- One clk edge. The AXI arguments count only on an axi_aclk edge.

procedure clock(clk_port_low: boolean; axi_port_low: boolean; slow: boolean;
                write_offer: WriteOffer; read_start: boolean;
                bready: boolean; rready: boolean);
var
  n_clear_pending: boolean;
  n_clear_active: boolean;
  n_clear_count: ClearCount;
  n_clk_ready: boolean;
  n_phase: Phase;
  n_request: Ghost;
  n_ack: boolean;
  n_ack_ghost: Ghost;
  perform: boolean;

  slave_error: boolean;
  finish: boolean;
  write_pending: boolean;
  read_pending: boolean;
  start_write: boolean;
  start_read: boolean;
  abort_write: boolean;
  abort_read: boolean;
  respond_write: boolean;
  respond_read: boolean;
  write_error: boolean;
  read_error: boolean;
  newest: boolean;
  n_write_address_held: boolean;
  n_write_data_held: boolean;
  n_read_address_held: boolean;
  n_req_valid: boolean;
  n_bvalid: boolean;
  n_rvalid: boolean;
  busy: boolean;
  address_handshake: boolean;
  data_handshake: boolean;
  read_handshake: boolean;
  b_handshake: boolean;
  r_handshake: boolean;
  new_write: boolean;
begin
  -- clk side: memory clear and clk_ready
  n_clear_pending := clear_pending;
  n_clear_active := clear_active;
  n_clear_count := clear_count;
  if logic_reset(clk_reset) then
    n_clear_pending := true;
    n_clear_active := false;
    n_clear_count := 0;
  elsif clear_pending then
    n_clear_pending := false;
    n_clear_active := true;
    n_clear_count := 0;
  elsif clear_active then
    if clear_count = CLEAR_CYCLES - 1 then
      n_clear_active := false;
    else
      n_clear_count := clear_count + 1;
    end;
  end;

  if ready_reset(clk_reset, CLK_LOGIC_DELAY) then
    n_clk_ready := false;
  else
    n_clk_ready := !clear_pending & !clear_active;
  end;

  -- clk side: request state machine
  n_phase := phase;
  n_request := request;
  n_ack := ack;
  n_ack_ghost := ack_ghost;
  perform := false;
  if logic_reset(clk_reset) then
    n_phase := IDLE;
    n_ack := false;
    undefine n_request;
    undefine n_ack_ghost;
  else
    switch phase
    case IDLE:
      if req_valid & clk_ready then
        assert !req_taken "request taken twice";
        n_phase := EXECUTE;
        n_request := req;
      end;
    case EXECUTE:
      if slow then
        n_phase := WAIT_MEMORY;
      else
        perform := true;
      end;
    case WAIT_MEMORY:
      if !slow then
        perform := true;
      end;
    case ACKNOWLEDGE:
      if !req_valid then
        n_phase := IDLE;
        n_ack := false;
        undefine n_request;
        undefine n_ack_ghost;
      end;
    end;
    if perform then
      n_ack := req_valid;
      if req_valid then
        n_phase := ACKNOWLEDGE;
        n_ack_ghost := request;
      else
        n_phase := IDLE;
        undefine n_request;
      end;
    end;
  end;

  -- AXI side, on axi_aclk edges only
  new_write := false;
  if phase_axi then
    slave_error := req_valid & !clk_ready & SLVERR_ON_RESET = 1;
    finish := req_valid & (ack | slave_error);
    write_pending := !req_valid & write_address_held & write_data_held & !bvalid;
    read_pending := !req_valid & read_address_held & !write_address_held & !write_data_held & !rvalid;
    start_write := write_pending & clk_ready & idle_seen();
    start_read := read_pending & clk_ready & idle_seen();
    abort_write := write_pending & !clk_ready & ABORT_HELD = 1;
    -- A held read ends even behind a write half, one edge after the write's own abort
    abort_read := !req_valid & read_address_held & !rvalid & !clk_ready & !abort_write & ABORT_HELD = 1;
    respond_write := abort_write;
    respond_read := abort_read;
    newest := false;
    if finish then
      if req.write then respond_write := true; else respond_read := true; end;
      newest := !req.old;
    elsif abort_write then
      newest := !held_address_old;
    elsif abort_read then
      newest := !held_read_old;
    end;
    write_error := slave_error | abort_write;
    read_error := slave_error | abort_read;

    address_handshake := awvalid & awready;
    data_handshake := wvalid & wready;
    read_handshake := arvalid & arready;
    b_handshake := bvalid & bready & !axi_port_low;
    r_handshake := rvalid & rready & !axi_port_low;

    -- checks on what the slave sees and sends at this edge
    if address_handshake | data_handshake | read_handshake then
      assert !logic_reset(axi_reset) "AXI transfer taken while the slave is in reset";
      assert !logic_reset(clk_reset) "AXI transfer taken while the clk logic is in reset";
    end;
    if !axi_port_low then
      if bvalid then
        assert write_waiting() "write response without an open write";
        assert !b_old "write response for an older write";
      end;
      if rvalid then
        assert read_open & !arvalid "read response without an open read";
        assert !r_old "read response for an older read";
      end;
    end;
    if start_write | abort_write then
      assert held_address_old = held_data_old "write made of halves of two writes";
    end;
    if finish & !slave_error then
      assert !isundefined(ack_ghost.write) "acknowledgement without a request";
      assert ack_ghost = req "acknowledgement for another request";
    end;
    if newest then
      if respond_write then
        if write_error then
          assert !write_live | reset_coming(clk_reset) "SLVERR for a write that stays in effect";
        else
          assert write_performed & write_live "OKAY for a write that is not in effect";
          assert !write_cut "OKAY for a write accepted before a clk reset";
        end;
      elsif !read_error then
        assert read_performed "OKAY for a read that was not made";
        assert !read_cut "OKAY for a read accepted before a clk reset";
      end;
    end;

    -- slave next state
    n_write_address_held := write_address_held | address_handshake;
    n_write_data_held := write_data_held | data_handshake;
    n_read_address_held := read_address_held | read_handshake;
    n_req_valid := req_valid;
    n_bvalid := bvalid & !bready;
    n_rvalid := rvalid & !rready;
    if finish then
      n_req_valid := false;
    elsif start_write | start_read then
      n_req_valid := true;
    end;
    if respond_write then
      n_write_address_held := false;
      n_write_data_held := false;
      n_bvalid := true;
    end;
    if respond_read then
      n_read_address_held := false;
      n_rvalid := true;
    end;
    busy := n_req_valid | n_bvalid | n_rvalid | !clk_ready | !idle_seen();

    -- master bookkeeping of the handshakes
    if axi_port_low then
      write_open := false;
      read_open := false;
      address_sent := false;
      data_sent := false;
    else
      if address_handshake then address_sent := true; end;
      if data_handshake then data_sent := true; end;
      if b_handshake then
        write_open := false;
        address_sent := false;
        data_sent := false;
      end;
      if r_handshake then read_open := false; end;
    end;

    -- slave registers
    if logic_reset(axi_reset) then
      write_address_held := false;
      write_data_held := false;
      read_address_held := false;
      undefine held_address_old;
      undefine held_data_old;
      undefine held_read_old;
      req_valid := false;
      undefine req;
      bvalid := false;
      bresp_error := false;
      undefine b_old;
      rvalid := false;
      rresp_error := false;
      undefine r_old;
    else
      if address_handshake then held_address_old := false; end;
      if data_handshake then held_data_old := false; end;
      if read_handshake then held_read_old := false; end;
      if respond_write then
        bresp_error := write_error;
        b_old := !newest;
        undefine held_address_old;
        undefine held_data_old;
      end;
      if respond_read then
        rresp_error := read_error;
        r_old := !newest;
        undefine held_read_old;
      end;
      if finish then
        undefine req;
      elsif start_write then
        req.write := true;
        req.old := held_address_old;
        req_taken := false;
      elsif start_read then
        req.write := false;
        req.old := held_read_old;
        req_taken := false;
      end;
      write_address_held := n_write_address_held;
      write_data_held := n_write_data_held;
      read_address_held := n_read_address_held;
      req_valid := n_req_valid;
      bvalid := n_bvalid;
      rvalid := n_rvalid;
      if !bvalid then
        undefine b_old;
        bresp_error := false;
      end;
      if !rvalid then
        undefine r_old;
        rresp_error := false;
      end;
    end;

    if ready_reset(axi_reset, 0) then
      awready := false;
      wready := false;
      arready := false;
    else
      awready := !busy & !n_write_address_held & (!n_read_address_held | n_write_data_held);
      wready := !busy & !n_write_data_held & (!n_read_address_held | n_write_address_held);
      arready := !busy & !n_write_address_held & !n_write_data_held & !n_read_address_held;
    end;

    -- master valids, held until taken
    if address_handshake | axi_port_low then awvalid := false; end;
    if data_handshake | axi_port_low then wvalid := false; end;
    if read_handshake | axi_port_low then arvalid := false; end;
    if !axi_port_low then
      if write_offer != NO_HALF & !write_open then
        new_write := true;
        write_open := true;
      end;
      if write_offer = ADDRESS_HALF | write_offer = BOTH_HALVES then awvalid := true; end;
      if write_offer = DATA_HALF | write_offer = BOTH_HALVES then wvalid := true; end;
      if read_start then arvalid := true; end;
    end;

    step_reset(axi_reset, axi_port_low, 0);
  end;

  -- effects of the clk side at this edge, then the master's new transfers
  if perform then
    if request.write then
      if !request.old then
        assert !write_performed "write performed twice";
        write_performed := true;
        write_live := true;
      end;
    elsif !request.old then
      read_performed := true;
    end;
  end;
  if logic_reset(clk_reset) then
    write_live := false;
    if write_waiting() then write_cut := true; end;
    if read_open & !arvalid then
      read_cut := true;
    end;
  end;
  if n_phase = EXECUTE & phase = IDLE then
    req_taken := true;
  end;

  if new_write then
    write_performed := false;
    write_live := false;
    write_cut := false;
    age_flag(held_address_old);
    age_flag(held_data_old);
    age_flag(b_old);
    age_write(req);
    age_write(n_request);
    age_write(n_ack_ghost);
  end;
  if phase_axi & !axi_port_low & read_start then
    read_open := true;
    read_performed := false;
    read_cut := false;
    age_flag(held_read_old);
    age_flag(r_old);
    age_read(req);
    age_read(n_request);
    age_read(n_ack_ghost);
  end;

  clear_pending := n_clear_pending;
  clear_active := n_clear_active;
  clear_count := n_clear_count;
  clk_ready := n_clk_ready;
  phase := n_phase;
  request := n_request;
  ack := n_ack;
  ack_ghost := n_ack_ghost;
  step_reset(clk_reset, clk_port_low, CLK_LOGIC_DELAY);

  phase_axi := !phase_axi;
end;

-- Offers the master may make at an axi_aclk edge: a half of a write that it has
-- not offered yet, and a read when none is open

function write_offer_ok(offer: WriteOffer): boolean;
var
  address_free: boolean;
  data_free: boolean;
begin
  address_free := !write_open | (!awvalid & !address_sent);
  data_free := !write_open | (!wvalid & !data_sent);
  switch offer
  case NO_HALF:
    return true;
  case ADDRESS_HALF:
    return address_free;
  case DATA_HALF:
    return data_free;
  else
    return address_free & data_free;
  end;
end;

-- Start: both resets asserted long enough, synchronizers in any state

ruleset clk_first: boolean; clk_sync: boolean; axi_first: boolean; axi_sync: boolean do
  startstate "both resets low"
  begin
    phase_axi := true;
    resets_allowed := true;

    clk_reset.port_low := true;
    clk_reset.length := LONGEST_COUNT;
    clk_reset.first := clk_first;
    clk_reset.sync := clk_sync;
    clk_reset.delay[1] := CLK_LOGIC_DELAY >= 1;
    clk_reset.delay[2] := CLK_LOGIC_DELAY = 2;
    clk_reset.logic_stage := true;
    clk_reset.ready_stage := true;
    axi_reset.port_low := true;
    axi_reset.length := LONGEST_COUNT;
    axi_reset.first := axi_first;
    axi_reset.sync := axi_sync;
    axi_reset.delay[1] := false;
    axi_reset.delay[2] := false;
    axi_reset.logic_stage := true;
    axi_reset.ready_stage := true;

    clear_pending := true;
    clear_active := false;
    clear_count := 0;
    clk_ready := false;
    phase := IDLE;
    undefine request;
    ack := false;
    undefine ack_ghost;

    write_address_held := false;
    write_data_held := false;
    read_address_held := false;
    undefine held_address_old;
    undefine held_data_old;
    undefine held_read_old;
    req_valid := false;
    undefine req;
    req_taken := false;
    bvalid := false;
    bresp_error := false;
    undefine b_old;
    rvalid := false;
    rresp_error := false;
    undefine r_old;
    awready := false;
    wready := false;
    arready := false;

    awvalid := false;
    wvalid := false;
    arvalid := false;
    address_sent := false;
    data_sent := false;
    write_open := false;
    read_open := false;

    write_performed := false;
    write_live := false;
    read_performed := false;
    write_cut := false;
    read_cut := false;
  end;
end;

-- Edges. On an axi_aclk edge the master may offer a write half or a read, and
-- bready and rready are free.

ruleset clk_port_low: boolean; axi_port_low: boolean; slow: boolean;
        write_offer: WriteOffer; read_start: boolean; bready: boolean; rready: boolean do
  rule "clk edge"
    port_choice_ok(clk_reset, clk_port_low, CLK_MIN_RESET)
    & (phase = EXECUTE | phase = WAIT_MEMORY | !slow)
    & (phase_axi
       | (axi_port_low = axi_reset.port_low & write_offer = NO_HALF & !read_start & !bready & !rready))
    & (!phase_axi
       | (port_choice_ok(axi_reset, axi_port_low, AXI_MIN_RESET)
          & (write_offer = NO_HALF | (!axi_port_low & write_offer_ok(write_offer)))
          & (!read_start | (!read_open & !axi_port_low))
          & (bready -> bvalid)
          & (rready -> rvalid)))
  ==>
    clock(clk_port_low, axi_port_low, slow, write_offer, read_start, bready, rready);
  end;
end;

-- From here on no reset falls, so the handshake must finish on its own
rule "resets stop"
  resets_allowed
==>
  resets_allowed := false;
end;

-- Properties

liveness "transfers finish and the slave is ready again"
  !resets_allowed & master_idle() & awready & arready;

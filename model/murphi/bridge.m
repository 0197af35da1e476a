const
  RSTN_MIN : 2;
  PRESETN_MIN : 8;
  ACCESS_LIMIT : 14;
  FINISH_LIMIT : 10;

  -- the longest core access that still ends a handshake within FINISH_LIMIT
  -- clk cycles of the request falling
  BUSY_MAX : 9;

type
  reg_index : 0..1;
  reg_value : 0..1;
  bridge_state : enum { BRIDGE_IDLE, BRIDGE_REQUEST, BRIDGE_DRAIN };
  sync_stages : array [1..2] of boolean;

var
  -- clk edges since the last pclk edge, two or three in every pclk period
  clk_edges : 0..3;

  -- resets
  rst_n : boolean;
  rst_low : 0..RSTN_MIN;
  rst_rose_clk : boolean;
  rst_rose_pclk : boolean;
  core_sync : sync_stages;
  area_sync : sync_stages;
  flag_sync : sync_stages;
  -- the APB side's copy of the flag, taken at every pclk edge: true while it
  -- shows the core up
  flag_copy : boolean;
  presetn : boolean;
  presetn_low : 0..PRESETN_MIN;
  presetn_rose : boolean;
  apb_sync : sync_stages;

  -- handshake
  req : boolean;
  req_changed : boolean;
  req_sync : sync_stages;
  busy : 0..BUSY_MAX;
  ack : boolean;
  ack_changed : boolean;
  ack_sync : sync_stages;
  bridge : bridge_state;
  finish_wait : 0..FINISH_LIMIT;

  -- apb master
  master : record
    active : boolean;
    write : boolean;
    addr : reg_index;
    wdata : reg_value;
    wait : 0..ACCESS_LIMIT;
  end;

  -- registers without reset
  hold : record
    write : boolean;
    addr : reg_index;
    wdata : reg_value;
  end;
  hold_loaded : boolean;
  rdata : reg_value;
  rdata_loaded : boolean;

  -- register file
  regs : array [reg_index] of reg_value;

  -- bookkeeping for the checks
  hold_current : boolean;
  hold_executed : boolean;
  rdata_current : boolean;

procedure end_access(okay : boolean);
begin
  if okay then
    assert hold_current & hold_executed "access completes out of step";
    if master.write then
      cover "OKAY write" true;
    else
      assert rdata_current & rdata = regs[master.addr] "read returns data of another access";
      assert !rdata_loaded "read data changes as the APB side samples it";
      cover "OKAY read" true;
    end;
  else
    cover "access ends with pslverr" true;
  end;
  master.active := false;
  undefine master.write;
  undefine master.addr;
  undefine master.wdata;
  undefine master.wait;
  undefine rdata;
end;

procedure settle_finish_wait();
begin
  if req | (!ack & isundefined(busy)) then
    undefine finish_wait;
  end;
end;

startstate "power-on"
begin
  clk_edges := 0;

  rst_n := false;
  rst_low := 0;
  rst_rose_clk := false;
  rst_rose_pclk := false;
  for i : 1..2 do
    core_sync[i] := false;
    area_sync[i] := false;
    flag_sync[i] := false;
    apb_sync[i] := false;
    req_sync[i] := false;
    ack_sync[i] := false;
  end;
  flag_copy := true;
  presetn := false;
  presetn_low := 0;
  presetn_rose := false;

  req := false;
  req_changed := false;
  undefine busy;
  ack := false;
  ack_changed := false;
  bridge := BRIDGE_DRAIN;
  undefine finish_wait;

  master.active := false;
  undefine master.write;
  undefine master.addr;
  undefine master.wdata;
  undefine master.wait;

  undefine hold;
  hold_loaded := false;
  undefine rdata;
  rdata_loaded := false;

  for r : reg_index do
    regs[r] := 0;
  end;

  hold_current := false;
  hold_executed := false;
  rdata_current := false;
end;

-- core reset

rule "rst_n falls"
  rst_n
==>
begin
  rst_n := false;
  rst_low := 0;
  rst_rose_clk := false;
  rst_rose_pclk := false;
  for i : 1..2 do
    core_sync[i] := false;
    area_sync[i] := false;
    req_sync[i] := false;
    flag_sync[i] := false;
  end;
  undefine busy;
  if ack then
    ack := false;
    ack_changed := true;
  end;
  for r : reg_index do
    regs[r] := 0;
  end;

  -- the flag is set at once and clears the request
  if req then
    req := false;
    req_changed := true;
  end;
  settle_finish_wait();
end;

rule "rst_n rises"
  !rst_n & rst_low = RSTN_MIN
==>
begin
  rst_n := true;
  undefine rst_low;
  rst_rose_clk := true;
  rst_rose_pclk := true;
end;

-- apb reset

rule "presetn falls"
  presetn
==>
begin
  presetn := false;
  presetn_low := 0;
  presetn_rose := false;
  for i : 1..2 do
    apb_sync[i] := false;
    ack_sync[i] := false;
  end;
  flag_copy := true;
  bridge := BRIDGE_DRAIN;
  if req then
    req := false;
    req_changed := true;
  end;
  if master.active then
    cover "access lost to presetn" true;
  end;
  master.active := false;
  undefine master.write;
  undefine master.addr;
  undefine master.wdata;
  undefine master.wait;
  hold_current := false;
  rdata_current := false;
  undefine rdata;
  settle_finish_wait();
end;

rule "presetn rises"
  !presetn & presetn_low = PRESETN_MIN
==>
begin
  presetn := true;
  undefine presetn_low;
  presetn_rose := true;
end;

-- clk edge

-- a synchronizer whose input changed since its last edge may catch either value
ruleset req_pick : boolean; core_pick : boolean; finish : boolean do
rule "clk edge"
  clk_edges < 3
  & (req_changed | !req_pick)
  & (rst_rose_clk | !core_pick)
  & (!isundefined(busy) | !finish)
==>
var
  released : boolean;
begin
  released := core_sync[2];

  if released then
    if !isundefined(busy) then
      if finish | busy = BUSY_MAX then
        undefine busy;
        ack := true;
        ack_changed := true;
        if !isundefined(rdata) then
          rdata_loaded := true;
        end;
      else
        busy := busy + 1;
      end;
    elsif !ack & req_sync[2] then
      assert !hold_loaded "hold registers change as the core side samples them";
      assert !hold_executed "access executed twice";
      if hold.addr = 1 then
        assert area_sync[2] "register access reaches a partition in reset";
      end;
      if hold.write then
        regs[hold.addr] := hold.wdata;
        undefine rdata;
      else
        rdata := regs[hold.addr];
        rdata_current := hold_current;
      end;
      if !hold_current then
        cover "core executes an access that the APB side has dropped" true;
      end;
      undefine hold;
      hold_executed := true;
      busy := 1;
    elsif ack & !req_sync[2] then
      ack := false;
      ack_changed := true;
    end;

    req_sync[2] := req_sync[1];
    if req_changed then
      req_sync[1] := req_pick;
    else
      req_sync[1] := req;
    end;

    area_sync[2] := area_sync[1];
    area_sync[1] := true;
  end;

  if rst_n then
    core_sync[2] := core_sync[1];
    if rst_rose_clk then
      core_sync[1] := core_pick;
    else
      core_sync[1] := true;
    end;
  else
    if rst_low < RSTN_MIN then
      rst_low := rst_low + 1;
    end;
  end;

  if !req & (ack | !isundefined(busy)) then
    if isundefined(finish_wait) then
      finish_wait := 1;
    else
      assert finish_wait < FINISH_LIMIT "core side holds the acknowledge too long";
      finish_wait := finish_wait + 1;
    end;
  end;
  settle_finish_wait();

  clk_edges := clk_edges + 1;
  req_changed := false;
  rst_rose_clk := false;
  hold_loaded := false;
end;
endruleset;

-- pclk edge

-- op 0 starts no access, 1 and 2 read register op - 1, 3 to 6 write
ruleset ack_pick : boolean; apb_pick : boolean; flag_pick : boolean; op : 0..6 do
rule "pclk edge"
  clk_edges >= 2
  & (ack_changed | !ack_pick)
  & (presetn_rose | !apb_pick)
  & (rst_rose_pclk | !flag_pick)
  & (op = 0 | presetn)
==>
var
  flag : boolean;
  shown : boolean;
  was_active : boolean;
begin
  -- the flag as the copy takes it at this edge, and as the copy showed it
  flag := !flag_sync[2];
  shown := !flag_copy;
  was_active := master.active;

  if apb_sync[2] then
    if bridge = BRIDGE_REQUEST then
      if shown then
        end_access(false);
        bridge := BRIDGE_DRAIN;
      elsif ack_sync[2] then
        -- the copy taken at the answering edge gates the response
        if flag then
          cover "answered access ends with pslverr" true;
        end;
        end_access(!flag);
        if req then
          req := false;
          req_changed := true;
        end;
        bridge := BRIDGE_DRAIN;
      end;
    elsif master.active & shown then
      end_access(false);
    elsif master.active then
      -- a new request goes up in the edge that sees the acknowledge low
      if bridge = BRIDGE_DRAIN & ack_sync[2] then
        cover "access waits for the acknowledge to fall" true;
      else
        hold.write := master.write;
        hold.addr := master.addr;
        if master.write then
          hold.wdata := master.wdata;
        else
          undefine hold.wdata;
        end;
        hold_loaded := true;
        hold_current := true;
        hold_executed := false;
        -- the flag's reset holds the request cleared
        if flag then
          cover "request raised while its clear is held" true;
        else
          req := true;
          req_changed := true;
        end;
        bridge := BRIDGE_REQUEST;
      end;
    elsif bridge = BRIDGE_DRAIN & !ack_sync[2] then
      bridge := BRIDGE_IDLE;
    end;

    ack_sync[2] := ack_sync[1];
    if ack_changed then
      ack_sync[1] := ack_pick;
    else
      ack_sync[1] := ack;
    end;
    flag_copy := !flag;
  end;

  if presetn then
    apb_sync[2] := apb_sync[1];
    if presetn_rose then
      apb_sync[1] := apb_pick;
    else
      apb_sync[1] := true;
    end;
  else
    if presetn_low < PRESETN_MIN then
      presetn_low := presetn_low + 1;
    end;
  end;

  if rst_n then
    flag_sync[2] := flag_sync[1];
    if rst_rose_pclk then
      flag_sync[1] := flag_pick;
    else
      flag_sync[1] := true;
    end;
  end;

  -- access in progress
  if was_active & master.active then
    assert master.wait < ACCESS_LIMIT "access does not end";
    master.wait := master.wait + 1;
  end;

  -- setup phase of the next access
  if op != 0 & !master.active then
    master.active := true;
    master.write := op >= 3;
    if op >= 3 then
      master.addr := (op - 3) / 2;
      master.wdata := (op - 3) % 2;
    else
      master.addr := op - 1;
    end;
    master.wait := 0;
    hold_current := false;
    rdata_current := false;
  end;

  settle_finish_wait();
  clk_edges := 0;
  ack_changed := false;
  presetn_rose := false;
  rst_rose_pclk := false;
  rdata_loaded := false;
end;
endruleset;

cover "acknowledge high during an APB reset"
  !presetn & ack;

cover "request in flight as rst_n falls"
  !rst_n & bridge = BRIDGE_REQUEST;

cover "core side released before the flag clears"
  rst_n & core_sync[2] & !flag_sync[2];

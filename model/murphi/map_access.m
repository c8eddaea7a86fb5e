const
  RESET_MIN: 8;                 -- clk edges a synchronous reset stays asserted
  GROUP_DELAY: 2;               -- extra cycles the group may take for a request
  STALL_LIMIT: 12;              -- cfg_clk edges an accepted access may wait for its response
  MASTER_RESET: true;           -- the AXI master is reset with cfg_rst_n

type
  master_t: enum { M_IDLE, M_VALID, M_WAIT };
  kind_t: enum { K_REG, K_MAP };
  slot_t: enum { S_EMPTY, S_HELD, S_EXEC, S_RESP };
  bridge_t: enum { B_IDLE, B_SENT, B_ACK, B_DISCARD };
  length_t: 0..RESET_MIN;
  delay_t: 0..GROUP_DELAY;
  stall_t: 0..STALL_LIMIT;
  new_t: 0..2;                  -- no access, register, map

var
  cfg_edge: boolean;            -- the next clk edge is also a cfg_clk edge

  -- SYNCHRONOUS RESETS
  clk_rst: boolean;
  clk_rst_length: length_t;
  cfg_rst: boolean;
  cfg_rst_length: length_t;
  group_rst: boolean;           -- boundary register of clk_rst in the partition

  -- AXI MASTER
  m_write: master_t;
  m_write_kind: kind_t;
  m_read: master_t;
  m_read_kind: kind_t;

  -- NME_AXIL
  axil_rst: boolean;            -- handshake outputs forced low
  w_slot: slot_t;
  w_kind: kind_t;
  w_err: boolean;
  r_slot: slot_t;
  r_kind: kind_t;
  r_err: boolean;
  req: boolean;                 -- map request level to the bridge

  -- NME_MAP_BRIDGE
  bridge: bridge_t;
  map_req_valid: boolean;       -- one-cycle request to the group
  ack: boolean;
  ack_err: boolean;

  -- GROUP_MAP_PORT
  group_req: boolean;           -- boundary input register
  group_busy: boolean;
  group_delay: delay_t;
  rsp_valid: boolean;
  rsp_err: boolean;

  -- CHECKER STATE
  stale: boolean;               -- the request in the clk domain belongs to an abandoned access
  cut: boolean;                 -- a clk reset met the running map access before its answer
  stall: stall_t;

-- HELPERS

function awready(): boolean;
begin
  return !axil_rst & w_slot = S_EMPTY;
end;

function arready(): boolean;
begin
  return !axil_rst & r_slot = S_EMPTY;
end;

function kind_of(choice: new_t): kind_t;
begin
  if choice = 1 then return K_REG; else return K_MAP; endif;
end;

-- START

startstate "chip reset"
  undefine m_write_kind;
  undefine m_read_kind;
  undefine w_kind;
  undefine w_err;
  undefine r_kind;
  undefine r_err;
  undefine ack_err;
  undefine rsp_err;
  undefine group_delay;
  cfg_edge := true;
  clk_rst := true;
  clk_rst_length := RESET_MIN;
  cfg_rst := true;
  cfg_rst_length := RESET_MIN;
  group_rst := true;
  m_write := M_IDLE;
  m_read := M_IDLE;
  axil_rst := true;
  w_slot := S_EMPTY;
  r_slot := S_EMPTY;
  req := false;
  bridge := B_IDLE;
  map_req_valid := false;
  ack := false;
  group_req := false;
  group_busy := false;
  rsp_valid := false;
  stale := false;
  cut := false;
  stall := 0;
endstartstate;

-- ONE CLK EDGE
-- Every block samples the values from before the edge.

ruleset
  clk_rst_toggle: boolean;
  cfg_rst_toggle: boolean;
  new_write: new_t;
  new_read: new_t;
  bready: boolean;
  rready: boolean;
  engine_busy: boolean;
  group_answer: boolean;
  group_error: boolean
do
  rule "clk edge"
    -- choices that change nothing in this state are left out
    (!clk_rst_toggle | !clk_rst | clk_rst_length = RESET_MIN)
    & (!cfg_rst_toggle | !cfg_rst | cfg_rst_length = RESET_MIN)
    & (new_write = 0 | (cfg_edge & m_write = M_IDLE & !(MASTER_RESET & cfg_rst)))
    & (new_read = 0 | (cfg_edge & m_read = M_IDLE & !(MASTER_RESET & cfg_rst)))
    & (!bready | (cfg_edge & w_slot = S_RESP & !axil_rst))
    & (!rready | (cfg_edge & r_slot = S_RESP & !axil_rst))
    & (!engine_busy | (!clk_rst & bridge = B_IDLE & req))
    & (group_answer = (!group_rst & group_busy & group_delay = GROUP_DELAY)
       | (!group_rst & group_busy & group_delay < GROUP_DELAY))
    & (!group_error | group_answer)
  ==>
  var
    next_req: boolean;
    bvalid: boolean;
    rvalid: boolean;
  begin
    next_req := req;
    if clk_rst & (w_slot = S_EXEC | r_slot = S_EXEC) & !ack then
      cut := true;
    endif;

    -- GROUP, one cycle behind the top's reset
    if group_rst then
      assert !map_req_valid "map request sent while the group is in reset";
      group_req := false;
      group_busy := false;
      undefine group_delay;
      rsp_valid := false;
      undefine rsp_err;
    else
      rsp_valid := false;
      undefine rsp_err;
      if group_busy then
        assert !group_req "map request while the group is busy";
        if group_answer then
          group_busy := false;
          undefine group_delay;
          rsp_valid := true;
          rsp_err := group_error;
        else
          group_delay := group_delay + 1;
        endif;
      elsif group_req then
        group_busy := true;
        group_delay := 0;
      endif;
      group_req := map_req_valid;
    endif;
    group_rst := clk_rst;

    -- BRIDGE
    if clk_rst then
      bridge := B_IDLE;
      map_req_valid := false;
      ack := false;
      undefine ack_err;
    else
      map_req_valid := false;
      switch bridge
      case B_IDLE:
        assert !rsp_valid "group response while the bridge is idle";
        if req then
          stale := false;
          if engine_busy then
            bridge := B_ACK;
            ack := true;
            ack_err := true;
          else
            bridge := B_SENT;
            map_req_valid := true;
          endif;
        endif;
      case B_SENT:
        if rsp_valid & req then
          bridge := B_ACK;
          ack := true;
          ack_err := rsp_err;
        elsif rsp_valid then
          bridge := B_IDLE;
        elsif !req then
          bridge := B_DISCARD;
        endif;
      case B_DISCARD:
        if rsp_valid then
          bridge := B_IDLE;
        endif;
      case B_ACK:
        assert !rsp_valid "group response while the bridge holds an answer";
        if !req then
          bridge := B_IDLE;
          ack := false;
          undefine ack_err;
        endif;
      endswitch;
    endif;

    -- CFG_CLK EDGE: AXI, master and nme_axil
    if cfg_edge then
      bvalid := w_slot = S_RESP & !axil_rst;
      rvalid := r_slot = S_RESP & !axil_rst;

      -- response handshakes
      if bvalid & bready then
        assert m_write = M_WAIT "write response without a write";
        m_write := M_IDLE;
        undefine m_write_kind;
        w_slot := S_EMPTY;
        undefine w_kind;
        undefine w_err;
      endif;
      if rvalid & rready then
        assert m_read = M_WAIT "read response without a read";
        m_read := M_IDLE;
        undefine m_read_kind;
        r_slot := S_EMPTY;
        undefine r_kind;
        undefine r_err;
      endif;

      -- address and data handshakes
      if m_write = M_VALID & awready() then
        m_write := M_WAIT;
        w_slot := S_HELD;
        w_kind := m_write_kind;
      endif;
      if m_read = M_VALID & arready() then
        m_read := M_WAIT;
        r_slot := S_HELD;
        r_kind := m_read_kind;
      endif;

      if cfg_rst then
        -- a transfer taken on this edge is lost with the rest
        axil_rst := true;
        w_slot := S_EMPTY;
        undefine w_kind;
        undefine w_err;
        r_slot := S_EMPTY;
        undefine r_kind;
        undefine r_err;
        if req then
          stale := true;
        endif;
        next_req := false;
        if MASTER_RESET then
          m_write := M_IDLE;
          undefine m_write_kind;
          m_read := M_IDLE;
          undefine m_read_kind;
        endif;
      else
        axil_rst := false;

        -- running map access
        if w_slot = S_EXEC | r_slot = S_EXEC then
          if ack then
            assert !stale "a stale response completes a later access";
            assert ack_err | !cut "an access cut off by a clk reset ends with OKAY";
            next_req := false;
            if w_slot = S_EXEC then
              w_slot := S_RESP;
              w_err := ack_err;
            else
              r_slot := S_RESP;
              r_err := ack_err;
            endif;
          elsif clk_rst then
            stale := true;
            next_req := false;
            if w_slot = S_EXEC then
              w_slot := S_RESP;
              w_err := true;
            else
              r_slot := S_RESP;
              r_err := true;
            endif;
          endif;

        -- start the next access, the write first
        elsif w_slot = S_HELD & w_kind = K_REG then
          w_slot := S_RESP;
          w_err := false;
        elsif w_slot = S_HELD & clk_rst then
          w_slot := S_RESP;
          w_err := true;
        elsif w_slot = S_HELD & !ack then
          w_slot := S_EXEC;
          next_req := true;
          cut := false;
        elsif w_slot != S_HELD & r_slot = S_HELD & r_kind = K_REG then
          r_slot := S_RESP;
          r_err := false;
        elsif w_slot != S_HELD & r_slot = S_HELD & clk_rst then
          r_slot := S_RESP;
          r_err := true;
        elsif w_slot != S_HELD & r_slot = S_HELD & !ack then
          r_slot := S_EXEC;
          next_req := true;
          cut := false;
        endif;
      endif;

      -- response deadline, counted from the last response while any access waits
      if ((m_write = M_WAIT & w_slot != S_RESP) | (m_read = M_WAIT & r_slot != S_RESP))
         & !(w_slot = S_RESP & !bvalid) & !(r_slot = S_RESP & !rvalid) then
        assert stall < STALL_LIMIT "an accepted access gets no response";
        stall := stall + 1;
      else
        stall := 0;
      endif;

      -- the master's new accesses
      if new_write != 0 then
        m_write := M_VALID;
        m_write_kind := kind_of(new_write);
      endif;
      if new_read != 0 then
        m_read := M_VALID;
        m_read_kind := kind_of(new_read);
      endif;
    endif;
    req := next_req;

    -- RESET PORTS, through their synchronizers
    if clk_rst_toggle then
      clk_rst := !clk_rst;
      clk_rst_length := 1;
    elsif clk_rst & clk_rst_length < RESET_MIN then
      clk_rst_length := clk_rst_length + 1;
    endif;
    if !clk_rst then clk_rst_length := 0; endif;
    if cfg_rst_toggle then
      cfg_rst := !cfg_rst;
      cfg_rst_length := 1;
    elsif cfg_rst & cfg_rst_length < RESET_MIN then
      cfg_rst_length := cfg_rst_length + 1;
    endif;
    if !cfg_rst then cfg_rst_length := 0; endif;

    cfg_edge := !cfg_edge;
  endrule;
endruleset;

-- While a domain is in reset nothing in it holds a transfer.
invariant "cfg_clk domain empty in reset"
  axil_rst -> (w_slot = S_EMPTY & r_slot = S_EMPTY & !req);

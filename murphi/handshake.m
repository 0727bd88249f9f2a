-- ============================================================================
-- handshake.m : register handshake across hclk and clk, with resets
-- ============================================================================

const
  GUARD_CYCLES         : 3;
  REFUSE_DELAY         : 15;
  START_DELAY          : 5;
  TRANSFERS            : 2;
  CLK_PER_HCLK_MIN     : 2;
  CLK_PER_HCLK_MAX     : 3;
  THREE_EDGE_GAP       : 0;
  CORE_RESET_EDGES     : 1;
  ANSWER_LIMIT         : 16;
  HELD_DATA_RESET      : false;
  HELD_ENABLE_RESET    : false;
  CORE_CLEARS_REGISTER : true;

  RESET_NONE           : 0;
  RESET_LOW            : 1;
  RESET_FALLING        : 2;
  ORDER_NONE           : 0;
  ORDER_READ           : 1;
  ORDER_WRITE          : 2;

type
  transfer_t   : 0..TRANSFERS;
  value_t      : 0..1;
  guard_t      : 0..GUARD_CYCLES;
  refuse_t     : 0..REFUSE_DELAY;
  edge_count_t : 0..CLK_PER_HCLK_MAX;
  gap_t        : 0..THREE_EDGE_GAP;
  wait_t       : 0..ANSWER_LIMIT;
  core_state_t : enum { CORE_START, CORE_IDLE, CORE_ACK };
  hreset_t     : enum { HRESET_HIGH, HRESET_LOW, HRESET_FALLING };

  -- hresetn at an hclk edge, and when it falls in the window of a raise,
  -- the hs_req level and the held fields kept
  bus_reset_t  : 0..9;

  -- Address phase: none, a read, or a write of each data value
  order_t      : 0..3;

  request_t : record
    write : boolean;
    wdata : value_t;
  end;

var
  -- Clock ratio
  clk_edges        : edge_count_t;
  period_gap       : gap_t;
  short_period     : boolean;

  -- Master
  started          : transfer_t;
  given            : array [1..TRANSFERS] of request_t;
  current          : transfer_t;
  waited           : wait_t;

  -- hclk side
  hs_req           : boolean;
  guard            : guard_t;
  held_id          : transfer_t;
  held_write       : boolean;
  held_wdata       : value_t;
  held_changed     : boolean;
  hresetn_low      : boolean;
  ack_stage1       : boolean;
  ack_stage2       : boolean;
  ack_changed      : boolean;
  core_rst_stage1  : boolean;
  core_rst_stage2  : boolean;
  core_rst_changed : boolean;
  rst_moved        : boolean;

  -- clk side
  rst              : boolean;
  rst_young        : boolean;
  core_state       : core_state_t;
  refuse_wait      : refuse_t;
  req_stage1       : boolean;
  req_stage2       : boolean;
  req_changed      : boolean;
  hs_ack           : boolean;
  answer_id        : transfer_t;
  answer_err       : boolean;
  answer_rdata     : value_t;
  answer_changed   : boolean;
  register         : value_t;

  -- Observers
  performed        : array [1..TRANSFERS] of boolean;
  read_value       : array [1..TRANSFERS] of value_t;
  held_failed      : boolean;
  last_write       : transfer_t;

  -- The current transfer found the core out of reset at the hclk edge before
  -- its address phase, so it must get the wait states of section 7.4 of the
  -- interface specification.
  fresh            : boolean;

-- ============================================================================
-- Transfer ended with ERROR by the hclk side
-- ============================================================================

procedure end_with_error();
begin
  if given[current].write & last_write = current then
    error "write answered ERROR took effect";
  endif;
  if !isundefined(held_id) then
    if held_id = current then
      held_failed := true;
    endif;
  endif;
  fresh := false;
end;

-- ============================================================================
-- Answer taken by the hclk side
-- ============================================================================

procedure take_answer();
begin
  if answer_changed then
    error "answer sampled in the hclk cycle it was loaded";
  endif;

  if answer_err then
    if answer_id = 0 & fresh then
      error "transfer begun after the core reset refused at the start";
    endif;
    end_with_error();
  else
    if answer_id != current then
      error "OKAY answer belongs to another transfer";
    endif;
    if !performed[current] then
      error "OKAY for a transfer that was not performed";
    endif;
    if !given[current].write & answer_rdata != read_value[current] then
      error "read data was not read for this transfer";
    endif;
  endif;
end;

-- ============================================================================
-- Request performed by the clk side
-- ============================================================================

procedure perform_request(refuse : boolean);
begin
  if held_changed then
    error "request data sampled in the clk cycle it was loaded";
  endif;
  if held_id = 0 then
    error "request seen with no transfer behind it";
  endif;
  if performed[held_id] then
    error "request performed twice";
  endif;

  -- Held fields of one request
  if isundefined(held_write) | isundefined(held_wdata) then
    error "request carries a field of no request";
  endif;
  if held_write != given[held_id].write then
    error "request performed with another direction";
  endif;
  if held_write & held_wdata != given[held_id].wdata then
    error "write carries the data of another request";
  endif;

  answer_id      := held_id;
  answer_changed := true;
  answer_rdata   := 0;

  if held_write then
    if refuse then
      answer_err := true;
    else
      if held_failed then
        error "write performed after it was answered ERROR";
      endif;
      register   := held_wdata;
      last_write := held_id;
      performed[held_id] := true;
      answer_err := false;
    endif;
  else
    read_value[held_id] := register;
    performed[held_id]  := true;
    answer_rdata        := register;
    answer_err          := false;
  endif;
end;

-- ============================================================================
-- hclk edge
-- ============================================================================

function raising() : boolean;
begin
  return current != 0 & !hs_req & !ack_stage2 & !core_rst_stage2
         & guard = GUARD_CYCLES;
end;

-- Stage one of each synchronizer settles to either level when its input
-- changed at the last edge of the other clock, which covers metastability.
-- An input that changed a clk period or more before the edge is taken
-- cleanly. A falling hresetn inside the window of a raising edge lets hs_req
-- and, with hresetn in the load enable, each held field settle either way.
ruleset ack_pick : boolean; core_rst_pick : boolean; bus_reset : bus_reset_t;
        order : order_t do
rule "hclk edge"
  clk_edges >= CLK_PER_HCLK_MIN
  & (!ack_changed -> !ack_pick)
  & (!core_rst_changed -> !core_rst_pick)
  & (order != ORDER_NONE -> started < TRANSFERS & bus_reset = RESET_NONE)
  & (hresetn_low -> bus_reset = RESET_LOW)
  & (bus_reset >= RESET_FALLING -> raising())
  & (bus_reset >= RESET_FALLING + 2 -> HELD_ENABLE_RESET)
==>
var
  ack_seen      : boolean;
  core_rst_seen : boolean;
  may_raise     : boolean;
  req_before    : boolean;
  settled_late  : boolean;
  hresetn       : hreset_t;
  keep          : 0..3;
begin
  -- Bus choices
  keep := 0;
  if bus_reset = RESET_NONE then
    hresetn := HRESET_HIGH;
  elsif bus_reset = RESET_LOW then
    hresetn := HRESET_LOW;
  else
    hresetn := HRESET_FALLING;
    keep    := (bus_reset - RESET_FALLING) / 2;
  endif;

  ack_seen      := ack_stage2;
  core_rst_seen := core_rst_stage2;
  req_before    := hs_req;
  may_raise     := raising();

  if hresetn != HRESET_HIGH then
    -- Held request
    if may_raise & (hresetn = HRESET_FALLING | !HELD_ENABLE_RESET) then
      held_id     := current;
      held_failed := false;
      if keep % 2 = 0 then
        held_write := given[current].write;
      endif;
      if keep / 2 = 0 then
        held_wdata := given[current].wdata;
      endif;
      held_changed := true;
    endif;

    -- AHB-Lite reset
    hs_req  := hresetn = HRESET_FALLING & bus_reset % 2 = 1;
    guard   := 0;
    current := 0;
    waited  := 0;
    fresh   := false;
    if HELD_DATA_RESET then
      held_write   := false;
      held_wdata   := 0;
      held_changed := true;
    endif;
  else
    -- Guard after reset or abandon
    if guard < GUARD_CYCLES then
      if ack_seen then
        guard := 0;
      else
        guard := guard + 1;
      endif;
    endif;

    -- Data phase
    if current != 0 then
      if hs_req then
        if ack_seen then
          take_answer();
          hs_req  := false;
          current := 0;
          fresh   := false;
        elsif core_rst_seen then
          end_with_error();
          hs_req  := false;
          guard   := 0;
          current := 0;
        endif;
      else
        if core_rst_seen then
          end_with_error();
          current := 0;
        elsif may_raise then
          held_id      := current;
          held_failed  := false;
          held_write   := given[current].write;
          held_wdata   := given[current].wdata;
          held_changed := true;
          hs_req       := true;
        endif;
      endif;
    endif;

    -- Address phase
    if order != ORDER_NONE & current = 0 then
      started := started + 1;
      given[started].write := order != ORDER_READ;
      given[started].wdata := 0;
      if order >= ORDER_WRITE then
        given[started].wdata := order - ORDER_WRITE;
      endif;
      fresh   := !rst & !rst_moved;
      current := started;
      waited  := 0;
    endif;
  endif;
  hresetn_low := hresetn = HRESET_FALLING;

  -- Answer timer
  if current != 0 then
    if waited = ANSWER_LIMIT - 1 then
      error "transfer not answered in time";
    endif;
    waited := waited + 1;
  endif;

  -- Synchronizers
  settled_late := ack_changed & ack_pick != hs_ack
                  | core_rst_changed & core_rst_pick != rst;
  ack_stage2 := ack_stage1;
  if ack_changed then
    ack_stage1 := ack_pick;
  else
    ack_stage1 := hs_ack;
  endif;
  ack_changed := false;

  core_rst_stage2 := core_rst_stage1;
  if core_rst_changed then
    core_rst_stage1 := core_rst_pick;
  else
    core_rst_stage1 := rst;
  endif;
  core_rst_changed := false;
  rst_moved        := false;

  if hs_req != req_before then
    req_changed := true;
  endif;
  answer_changed := false;

  -- Clock ratio
  -- A first stage that kept the old level saw its input change just before
  -- this edge. Three clk periods exceed one hclk period, so the next period
  -- holds two clk edges.
  short_period := settled_late;
  if clk_edges = CLK_PER_HCLK_MAX then
    period_gap := 0;
  elsif period_gap < THREE_EDGE_GAP then
    period_gap := period_gap + 1;
  endif;
  clk_edges := 0;
end;
end;

-- ============================================================================
-- clk edge
-- ============================================================================

ruleset req_pick : boolean; rst_next : boolean; refuse : boolean do
rule "clk edge"
  (!req_changed -> !req_pick) &
  (clk_edges < CLK_PER_HCLK_MIN
   | clk_edges < CLK_PER_HCLK_MAX & period_gap = THREE_EDGE_GAP & !short_period)
  & (rst & rst_young -> rst_next)
==>
var
  request_seen : boolean;
  ack_next     : boolean;
begin
  request_seen := req_stage2;
  ack_next     := hs_ack;

  if rst then
    -- Core reset
    core_state  := CORE_START;
    refuse_wait := 0;
    ack_next    := false;
    waited      := 0;
    if CORE_CLEARS_REGISTER then
      register := 0;
    endif;
    last_write  := 0;
    fresh       := false;
  else
    switch core_state
    case CORE_START:
      -- The start state holds for START_DELAY + 1 cycles, so a request
      -- raised before the hclk side saw the reset is never performed. A
      -- request still raised after the wait is refused, which keeps the
      -- answer registers still while the hclk side may sample the answer
      -- that the reset cut short.
      if !request_seen & refuse_wait >= START_DELAY then
        refuse_wait := 0;
        core_state  := CORE_IDLE;
      elsif refuse_wait < REFUSE_DELAY then
        refuse_wait := refuse_wait + 1;
      else
        answer_id      := 0;
        answer_err     := true;
        answer_rdata   := 0;
        answer_changed := true;
        ack_next       := true;
        refuse_wait    := 0;
        core_state     := CORE_ACK;
      endif;
    case CORE_IDLE:
      if request_seen then
        perform_request(refuse);
        ack_next   := true;
        core_state := CORE_ACK;
      endif;
    case CORE_ACK:
      if !request_seen then
        ack_next   := false;
        core_state := CORE_IDLE;
      endif;
    endswitch;
  endif;

  ack_changed := ack_next != hs_ack;
  hs_ack      := ack_next;

  -- Synchronizer
  req_stage2 := req_stage1;
  if req_changed then
    req_stage1 := req_pick;
  else
    req_stage1 := hs_req;
  endif;
  req_changed  := false;
  held_changed := false;

  -- Reset level
  -- The core reset lasts CORE_RESET_EDGES clk edges at least.
  core_rst_changed := rst_next != rst;
  rst_moved        := rst_moved | rst_next != rst;
  rst_young        := rst_next & !rst & CORE_RESET_EDGES > 1;
  rst              := rst_next;
  clk_edges        := clk_edges + 1;
end;
end;

-- ============================================================================
-- Power-up, both domains in reset
-- ============================================================================

startstate
begin
  clk_edges    := 0;
  period_gap   := THREE_EDGE_GAP;
  short_period := false;

  started := 0;
  undefine given;
  current := 0;
  waited  := 0;

  hs_req  := false;
  guard   := 0;
  undefine held_id;
  undefine held_write;
  undefine held_wdata;
  held_changed     := false;
  hresetn_low      := false;
  ack_stage1       := false;
  ack_stage2       := false;
  ack_changed      := false;
  core_rst_stage1  := true;
  core_rst_stage2  := true;
  core_rst_changed := false;
  rst_moved        := false;

  rst         := true;
  rst_young   := false;
  core_state  := CORE_START;
  refuse_wait := 0;
  req_stage1  := false;
  req_stage2  := false;
  req_changed := false;
  hs_ack      := false;
  undefine answer_id;
  undefine answer_err;
  undefine answer_rdata;
  answer_changed := false;
  register       := 0;

  for transfer : 1..TRANSFERS do
    performed[transfer] := false;
  endfor;
  undefine read_value;
  last_write  := 0;
  held_failed := false;
  fresh       := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "acknowledge only after a request was seen"
  hs_ack -> core_state = CORE_ACK;

invariant "core reset clears the register"
  last_write = 0 -> register = 0;

invariant "register holds the last write since the core reset"
  last_write != 0 -> register = given[last_write].wdata;

liveness "both sides return to idle"
  current = 0 & !hs_req & !hs_ack & !rst & !hresetn_low
  & core_state = CORE_IDLE & !req_stage1 & !req_stage2
  & !ack_stage1 & !ack_stage2 & !core_rst_stage1 & !core_rst_stage2;

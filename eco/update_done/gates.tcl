# Update-done logic on spare cells

# Registers, pins and functions that the logic reads. A signal name stands for the value, and the same name with _n
# for its complement. A function is taken from the existing nets that scripts/eco_taps.py finds to carry it.
set eco_taps {
  push_pulse    {register {u_csr_regs.rect_push_pulse$_SDFF_PP0_}}
  push_side     {register {u_csr_regs.rect_push_side$_SDFF_PP0_}}
  popping0      {register {u_rect_queue.pop_busy[0]$_SDFFE_PP0P_}}
  popping1      {register {u_rect_queue.pop_busy[1]$_SDFFE_PP0P_}}
  load_state1   {register {u_write_scheduler.load_state[1]$_SDFFE_PP0P_}}
  load_link     {register {u_write_scheduler.load_link$_SDFFE_PP0P_}}
  used0_0       {register {u_write_scheduler.used0[0]$_SDFF_PP0_}}
  used0_1       {register {u_write_scheduler.used0[1]$_SDFF_PP0_}}
  used0_2       {register {u_write_scheduler.used0[2]$_SDFF_PP0_}}
  used0_3       {register {u_write_scheduler.used0[3]$_SDFF_PP0_}}
  used0_4       {register {u_write_scheduler.used0[4]$_SDFF_PP0_}}
  used1_0       {register {u_write_scheduler.used1[0]$_SDFF_PP0_}}
  used1_1       {register {u_write_scheduler.used1[1]$_SDFF_PP0_}}
  used1_2       {register {u_write_scheduler.used1[2]$_SDFF_PP0_}}
  used1_3       {register {u_write_scheduler.used1[3]$_SDFF_PP0_}}
  used1_4       {register {u_write_scheduler.used1[4]$_SDFF_PP0_}}
  access_valid  {register {u_csr_regs.access_valid$_SDFF_PP0_}}
  data10        {register {u_csr_regs.access_data[10]$_DFFE_PP_}}
  data11        {register {u_csr_regs.access_data[11]$_DFFE_PP_}}
  enable_gate   {pin {u_csr_regs.u_irq_enable_gate.u_icg} ENA}
  select3       {function select3}
  select4       {function select4}
  status_write  {function status_write}
  queue0        {function queue0}
  queue1        {function queue1}
  reset         {reset {u_core_reset.settled$_DFF_PN0_}}
}

# Existing register inputs that take new logic. The net that drove each becomes the signal named first.
set eco_sinks {
  old_irq       {u_csr_regs.irq_level$_SDFF_PP0_} D irq_next
  old_read10    {u_csr_regs.read_data[10]$_DFFE_PP_} D read0_next
  old_read11    {u_csr_regs.read_data[11]$_DFFE_PP_} D read1_next
}

# New registers on spare flops, each with the RTL name it stands for and the cells it is placed near
set eco_flops {
  update_busy0    {u_csr_regs.update_busy[0]}   link0_busy_next
    {{u_rect_queue.pop_busy[0]$_SDFFE_PP0P_} {u_write_scheduler.used0[0]$_SDFF_PP0_}}
  update_busy1    {u_csr_regs.update_busy[1]}   link1_busy_next
    {{u_rect_queue.pop_busy[1]$_SDFFE_PP0P_} {u_write_scheduler.used1[0]$_SDFF_PP0_}}
  update_done0    {u_csr_regs.update_done[0]}   link0_done_next
    {{u_csr_regs.irq_level$_SDFF_PP0_} {u_csr_regs.read_data[10]$_DFFE_PP_}}
  update_done1    {u_csr_regs.update_done[1]}   link1_done_next
    {{u_csr_regs.irq_level$_SDFF_PP0_} {u_csr_regs.read_data[11]$_DFFE_PP_}}
  update_enable0  {u_csr_regs.update_enable[0]} link0_enable_next
    {{u_csr_regs.u_irq_enable_gate.u_icg} {u_csr_regs.read_data[10]$_DFFE_PP_}}
  update_enable1  {u_csr_regs.update_enable[1]} link1_enable_next
    {{u_csr_regs.u_irq_enable_gate.u_icg} {u_csr_regs.read_data[11]$_DFFE_PP_}}
}

# Gates in the order they are mapped: output signal, spare type, and input pins with their signals
set eco_gates {}

# Qualify the register decode with the access
lappend eco_gates \
  select3_valid_n  NAND2  {A access_valid B select3} \
  select4_valid_n  NAND2  {A access_valid B select4}

# Add each status bit and its enable to the read data
foreach link {0 1} {
  lappend eco_gates \
    read${link}_enable       NOR2   [list A select4_valid_n B update_enable${link}_n] \
    read${link}_keep_n       NOR2   [list A read${link}_enable B old_read1${link}] \
    read${link}_next         OAI21  [list A1 select3_valid_n A2 update_done${link}_n B read${link}_keep_n]
}

# Raise the interrupt on a set bit with its enable
lappend eco_gates \
  irq_link0       NOR2   {A update_done0_n B update_enable0_n} \
  irq_link1       NOR2   {A update_done1_n B update_enable1_n} \
  irq_none        NOR2   {A irq_link0 B irq_link1} \
  old_irq_n       INV    {A old_irq} \
  irq_next        OAI21  {A1 irq_none A2 reset_n B old_irq_n}

# Judge each link busy from its push stage, queue level, pop, loader and slots in use
foreach link {0 1} side {push_side_n push_side} loader {load_link load_link_n} {
  lappend eco_gates \
    link${link}_push_n     NAND2  [list A push_pulse B $side] \
    link${link}_load       NOR2   [list A load_state1_n B $loader] \
    link${link}_queue      NAND2  [list A queue${link}_n B popping${link}_n] \
    link${link}_slots01    NAND2  [list A used${link}_0_n B used${link}_1_n] \
    link${link}_slots23    NAND2  [list A used${link}_2_n B used${link}_3_n] \
    link${link}_slots4     NAND2  [list A used${link}_4_n B link${link}_push_n] \
    link${link}_idle_a     NOR2   [list A link${link}_queue B link${link}_slots01] \
    link${link}_idle_b     NOR2   [list A link${link}_slots23 B link${link}_slots4] \
    link${link}_busy_ab    NAND2  [list A link${link}_idle_a B link${link}_idle_b] \
    link${link}_idle       NOR2   [list A link${link}_busy_ab B link${link}_load] \
    link${link}_busy_next  NOR2   [list A link${link}_idle B reset_n]
}

# Set each status bit on busy then idle, hold it until a write of 1, and load each enable on a write of IRQ_ENABLE.
# The step to idle enters last, so that the path from the busy terms ends in two gates.
foreach link {0 1} data_n {data10_n data11_n} {
  lappend eco_gates \
    link${link}_was_busy     INV    [list A update_busy${link}_n] \
    link${link}_clear        NOR2   [list A status_write_n B $data_n] \
    link${link}_keep         NOR2   [list A update_done${link}_n B link${link}_clear] \
    link${link}_hold_n       AOI21  [list A1 link${link}_was_busy A2 link${link}_idle B link${link}_keep] \
    link${link}_done_next    NOR2   [list A link${link}_hold_n B reset_n] \
    link${link}_enable_data  NOR2   [list A $data_n B reset_n] \
    link${link}_enable_load_n NAND2 [list A enable_gate B link${link}_enable_data] \
    link${link}_enable_next  OAI21  [list A1 enable_gate A2 update_enable${link}_n B link${link}_enable_load_n]
}

# Gates that take their spares first, because they end paths at the registers: the read data, the interrupt and each
# status and enable input
set eco_first {select* read* irq* link*_was_busy link*_clear link*_keep link*_hold_n link*_done_next link*_enable*}

# STATUS.DRAINED as a metal-only change

# spare groups, each next to the signals that its register takes
set idle     spare_g15
set drained  spare_g22
set enable   spare_g21
set read     spare_g20
set irq      spare_g19

# base signals, by the pin whose net carries them
# Scan flops have only QN, so a register's value is taken inverted. The decodes are the register block's
# own address compares, found by simulating the base netlist against the patched RTL's.
tap det_idle       remap19932/Y
tap reset          {top_reset_stage[1]$_DFF_P_/QN}
tap access_n       {u_apb_bridge.reg_access$_SDFF_PP0_/QN}
tap write_n        {u_apb_bridge.hold_write$_DFFE_PP_/QN}
tap wdata5_n       {u_apb_bridge.hold_wdata[5]$_DFFE_PP_/QN}
tap status_word_n  _31712_/Y
tap enable_word_n  _31704_/Y
tap status_clear_n _31899_/Y
tap irq_old        {u_apb_regs.reg_irq$_SDFF_PP0_/D}
tap rdata5_old     {u_apb_regs.reg_rdata[5]$_DFFE_PP_/D}
tap scan_enable    {u_apb_regs.status[4]$_SDFF_PP0_/SE}
tap chain_in       {u_apb_regs.status[4]$_SDFF_PP0_/SI}

# registers on one hop of the chain: the enable, the previous idle, DRAINED
# The chain enters at the enable next to the tapped hop and leaves from DRAINED beside status[4], so no
# flop's QN runs far east and west at once.
spare ${enable}_flop0  {D drained_en_next SI chain_in SE scan_enable}     QN drained_en_n
spare ${idle}_flop0    {D idle_prev_next SI shift_idle SE scan_enable}    QN idle_prev_n
spare ${drained}_flop0 {D drained_next SI idle_prev_n SE scan_enable}     QN drained_n
join_pin {u_apb_regs.status[4]$_SDFF_PP0_/SI} drained_n

# buffers for the two bits' loads at the west end of the register block, and for the hop east
# A spare flop's QN reaching 150 um of wire broke the slew limit (586 ps at SS), and 110 um still did.
spare ${enable}_buf0   {A drained_n}                                      Y drained_n_west
spare ${enable}_buf1   {A drained_en_n}                                   Y drained_en_n_west
spare ${drained}_buf0  {A drained_en_n}                                   Y shift_idle

# previous idle, high in reset, and the set as det_idle rises
spare ${idle}_or2      {A reset B det_idle}                               Y idle_prev_next
spare ${idle}_nand2    {A det_idle B idle_prev_n}                         Y drained_set_n

# DRAINED: cleared by a write of one, the set winning, low in reset
spare ${drained}_nor2  {A status_clear_n B wdata5_n}                      Y status_clear
spare ${drained}_oai21 {A1 drained_n A2 status_clear B drained_set_n}     Y drained_hold
spare ${drained}_inv0  {A reset}                                          Y drained_reset_n
spare ${drained}_and2  {A drained_reset_n B drained_hold}                 Y drained_next

# enable: written with wdata[5] at IRQ_EN, low in reset
# The AOI's second input stays tied high, so it is a NOR. The OAI picks wdata[5] when the write selects
# it and the kept value otherwise.
spare ${enable}_or2    {A access_n B write_n}                             Y access_write_n
spare ${enable}_aoi21  {A1 access_write_n B enable_word_n}                Y enable_write
spare ${enable}_inv0   {A wdata5_n}                                       Y wdata5
spare ${enable}_nand2  {A enable_write B wdata5}                          Y enable_set_n
spare ${enable}_oai21  {A1 enable_write A2 drained_en_n B enable_set_n}   Y drained_en_hold
spare ${enable}_inv1   {A reset}                                          Y enable_reset_n
spare ${enable}_and2   {A enable_reset_n B drained_en_hold}               Y drained_en_next

# irq: the old D or both new bits, out of reset
# The old D of reg_irq comes late, so only its last two gates stand beside the register.
spare ${irq}_or2       {A drained_n_west B drained_en_n_west}                       Y irq_drained_n
spare ${irq}_aoi21     {A1 reset B irq_drained_n}                         Y irq_drained
spare ${irq}_inv1      {A irq_drained}                                    Y irq_drained_n2
spare ${read}_inv0     {A irq_old}                                        Y irq_old_n
spare ${read}_nand2    {A irq_old_n B irq_drained_n2}                     Y irq_next
join_pin {u_apb_regs.reg_irq$_SDFF_PP0_/D} irq_next

# read data bit 5: the old D, or an access to either register with its bit set
# The old D comes late through the read multiplexer, so it passes one OR gate only.
spare ${read}_nor2     {A status_word_n B drained_n_west}                      Y read_status
spare ${read}_aoi21    {A1 enable_word_n B drained_en_n_west}                  Y read_enable
spare ${irq}_inv0      {A access_n}                                       Y access
spare ${read}_oai21    {A1 read_status A2 read_enable B access}           Y read_new_n
spare ${read}_inv1     {A read_new_n}                                     Y read_new
spare ${read}_or2      {A rdata5_old B read_new}                          Y rdata5_next
join_pin {u_apb_regs.reg_rdata[5]$_DFFE_PP_/D} rdata5_next

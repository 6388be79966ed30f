# Revision 1.3 mapped by hand onto spare cells of the release 1.3 base (a Tcl dict).
#
# cells: each spare used, with every input and output pin and the net that it joins. A net that
#   the base does not have is created. Pins not listed keep their nets (the spare flop's clock).
# rewire: pins of base cells that move to another net.
# Base nets taken as inputs, by what they carry (true values unless marked _n):
#   _041211_ CONTROL write or core reset     _041212_ its complement
#   _002526_ write_strobe[0]_n                _030032_ write_strobe[0]
#   _029952_ write_data[1]                    net16239 core reset asserted (leaf of its tree)
#   _031173_ FAULT_RETRIED                    _040696_ register-port reset asserted
#   _045851_ irq_q's old next state           _045292_ read_data[1]'s old next state
#   _030907_ read_offset[3:0] == 0            _030906_ read_offset[3:0] == 1
#   _030904_ read_offset[9:4] == 0            _030923_ read capture enable
#   _002329_ scan net from u_registers.inv_va_low[21]   net16849 scan-enable leaf
cells {
    spare_channel1_0_0_SDFHx1_0   {D eco2_retry_d SI _002329_ SE net16849 QN eco2_retry_qn}
    spare_channel1_0_0_INVx1_0    {A eco2_retry_qn Y eco2_retry}
    spare_channel1_0_0_NOR2xp33_0 {A _041212_ B _002526_ Y eco2_retry_sel}
    spare_channel1_0_0_NAND2xp5_0 {A _041211_ B _030032_ Y eco2_retry_sel_n}
    spare_channel1_0_0_AOI22xp5_0 {A1 eco2_retry_sel A2 _029952_ B1 eco2_retry_sel_n B2 eco2_retry Y eco2_retry_next_n}
    spare_channel1_0_0_NOR2xp33_1 {A eco2_retry_next_n B net16239 Y eco2_retry_d}
    spare_channel1_0_1_NAND2xp5_0 {A eco2_retry B _031173_ Y eco2_irq_retry_n}
    spare_channel1_0_1_NOR2xp33_0 {A eco2_irq_retry_n B _040696_ Y eco2_irq_retry}
    spare_channel1_0_1_NOR2xp33_1 {A _045851_ B eco2_irq_retry Y eco2_irq_d_n}
    spare_channel1_0_1_INVx1_0    {A eco2_irq_d_n Y eco2_irq_d}
    spare_channel1_0_1_AOI22xp5_0 {A1 _030907_ A2 _030907_ B1 _030906_ B2 eco2_retry Y eco2_rd1_low_n}
    spare_channel1_0_1_NAND2xp5_1 {A _030904_ B _030923_ Y eco2_rd1_en_n}
    spare_channel1_0_1_INVx1_1    {A _045292_ Y eco2_rd1_old_n}
    spare_channel1_0_1_OAI21xp5_0 {A1 eco2_rd1_low_n A2 eco2_rd1_en_n B eco2_rd1_old_n Y eco2_rd1_d}
}
rewire {
    {u_registers.irq_q$_DFF_P_}              {D eco2_irq_d}
    {u_registers.read_data[1]$_DFFE_PP_}     {D eco2_rd1_d}
    {u_registers.inv_va_low[25]$_DFFE_PP_}   {SI eco2_retry_qn}
}

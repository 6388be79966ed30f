# Test input of the ECO refusal case eco_changed_spare, not a change to the design.
cells {
    spare_channel1_0_0_NOR2xp33_0 {A rst_n B rst_axi_n Y eco_case_reset}
}
rewire {}

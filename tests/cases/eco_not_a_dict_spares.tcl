cells {
    spare_channel1_0_0_SDFHx1_0   {D eco2_retry_d SI _002329_ SE net16849 QN eco2_retry_qn}
    spare_channel1_0_0_INVx1_0    {A eco2_retry_qn Y eco2_retry}
    spare_channel1_0_0_NOR2xp33_0 {A _041212_ B

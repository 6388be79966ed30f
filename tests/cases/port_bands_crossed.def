VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spindletree_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 130000 ) ;

COMPONENTS 12 ;
    - u_port0.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 14000 ) N ;
    - u_port0.state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
    - u_port0.state\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 16000 ) N ;
    - u_port1.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 44000 ) N ;
    - u_port1.state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 45000 ) N ;
    - u_port1.state\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 46000 ) N ;
    - u_port2.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 104000 ) N ;
    - u_port2.state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 105000 ) N ;
    - u_port2.state\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 106000 ) N ;
    - u_port3.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 74000 ) N ;
    - u_port3.state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 75000 ) N ;
    - u_port3.state\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 76000 ) N ;
END COMPONENTS

PINS 24 ;
    - req0_valid[0] + NET req0_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - xlt0_ready[0] + NET xlt0_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 5000 ) N ;
    - req0_valid[1] + NET req0_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 15000 ) N ;
    - xlt0_ready[1] + NET xlt0_ready[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 15000 ) N ;
    - req0_valid[2] + NET req0_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 25000 ) N ;
    - xlt0_ready[2] + NET xlt0_ready[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 25000 ) N ;
    - req1_valid[0] + NET req1_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 35000 ) N ;
    - xlt1_ready[0] + NET xlt1_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 35000 ) N ;
    - req1_valid[1] + NET req1_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 45000 ) N ;
    - xlt1_ready[1] + NET xlt1_ready[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 45000 ) N ;
    - req1_valid[2] + NET req1_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 55000 ) N ;
    - xlt1_ready[2] + NET xlt1_ready[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 55000 ) N ;
    - req2_valid[0] + NET req2_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 65000 ) N ;
    - xlt2_ready[0] + NET xlt2_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 65000 ) N ;
    - req2_valid[1] + NET req2_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 75000 ) N ;
    - xlt2_ready[1] + NET xlt2_ready[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 75000 ) N ;
    - req2_valid[2] + NET req2_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85000 ) N ;
    - xlt2_ready[2] + NET xlt2_ready[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 85000 ) N ;
    - req3_valid[0] + NET req3_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 95000 ) N ;
    - xlt3_ready[0] + NET xlt3_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 95000 ) N ;
    - req3_valid[1] + NET req3_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 105000 ) N ;
    - xlt3_ready[1] + NET xlt3_ready[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 105000 ) N ;
    - req3_valid[2] + NET req3_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 115000 ) N ;
    - xlt3_ready[2] + NET xlt3_ready[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 115000 ) N ;
END PINS

END DESIGN

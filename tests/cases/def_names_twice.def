VERSION 5.8 ;
DESIGN fru ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - eg_data[0] + NET eg_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 2 ;
    - u_regs.irq_enable\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_spare.at_or_above\\[4\\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - eg_data[0] ( PIN eg_data[0] ) ( u_regs.irq_enable\[2\]$_DFFE_PP_ QN ) + USE SIGNAL ;
    - _000001_ ( u_spare.at_or_above\\[4\\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN

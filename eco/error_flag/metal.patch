# ------------------------------------------------------------------------------
# metal.patch               sticky error flag in bit 31 of hrdata
# ------------------------------------------------------------------------------
reach  150

# Flag register, set by each ERROR response
anchor u_ahb_slave.hresp$_DFFE_PN0P_
use    flag         sg13g2_sdfrbpq_1
use    flag_nor     sg13g2_nor2_1
use    flag_inv     sg13g2_inv_1
new    error_seen       flag      Q
new    error_seen_n     flag_nor  Y
new    error_seen_next  flag_inv  Y
join   error_seen                              flag_nor  A
join   pin:u_ahb_slave.hresp$_DFFE_PN0P_/Q     flag_nor  B
join   error_seen_n                            flag_inv  A
join   error_seen_next                         flag      D
clock  flag  like  u_ahb_slave.hresp$_DFFE_PN0P_
reset  flag  like  u_ahb_slave.hresp$_DFFE_PN0P_

# Bit 31 of the read data register takes the OR of the flag, as a mux whose
# select and upper input are the flag. The groups near the read data
# register have no second nor2 within reach since the memory test's layout.
anchor u_ahb_slave.hresp$_DFFE_PN0P_
use    read_mux     sg13g2_mux2_1
new    hrdata_31_next   read_mux  X
join   pin:u_ahb_slave.hrdata[31]$_DFF_PN0_/D  read_mux  A0
join   error_seen                              read_mux  S
join   error_seen                              read_mux  A1
join   hrdata_31_next   u_ahb_slave.hrdata[31]$_DFF_PN0_  D

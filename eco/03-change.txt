# release 1.3 metal change on the release 1.2 netlist: STATUS bit 10 and ID revision 2 in the read data register
# nets of release 1.2: eco1__066048_ read enable (low), eco1__028470_ ID select (low),
# eco1__028461_ STATUS select (low), eco1__030698_ first-failure valid bit, eco1__078102_, eco1__078103_ and
# eco1__085893_ the released next states of reg_rdata bits 8, 9 and 10
# gate        function  inputs                                                  output               drives
rdata8_mask   oai       A1=eco1__066048_,A2=eco1__028470_,B1=eco1__078102_      eco3_rdata8_n        rdata8_out/A
rdata8_out    inv       A=eco3_rdata8_n                                         eco3_rdata8_d        u_regs.reg_rdata[8]$_SDFFE_PP0P_/D
rdata9_old    inv       A=eco1__078103_                                         eco3_rdata9_old_n    rdata9_set/B1
rdata9_set    oai       A1=eco1__066048_,A2=eco1__028470_,B1=eco3_rdata9_old_n  eco3_rdata9_d        u_regs.reg_rdata[9]$_SDFFE_PP0P_/D
rdata10_read  nor       A=eco1__066048_,B=eco1__028461_                         eco3_status_read     rdata10_fail/A
rdata10_fail  nand      A=eco3_status_read,B=eco1__030698_                      eco3_failed_read_n   rdata10_out/B
rdata10_old   inv       A=eco1__085893_                                         eco3_rdata10_old_n   rdata10_out/A
rdata10_out   nand      A=eco3_rdata10_old_n,B=eco3_failed_read_n               eco3_rdata10_d       u_regs.reg_rdata[10]$_SDFFE_PP0P_/D

# Put both inputs of one spare NAND2 on two nets of the PE beside it, output open
layers M2 M3
disconnect spare_20_nand2_0 A
disconnect spare_20_nand2_0 B
connect spare_20_nand2_0 A gen_group[3].gen_pe[2].u_pe._1214_
connect spare_20_nand2_0 B gen_group[3].gen_pe[2].u_pe._1227_

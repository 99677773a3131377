# Move one load of a repair buffer to the buffer's input net
layers M2 M3
disconnect gen_group[1].gen_pe[2].u_pe._2636_ A2
connect gen_group[1].gen_pe[2].u_pe._2636_ A2 gen_group[1].gen_pe[2].u_pe._1407_

# Move the D input of one constant register to the tie cell of the next bit
layers M2 M3
disconnect u_egress_packer.pack_position[10]$_DFF_P_ D
connect u_egress_packer.pack_position[10]$_DFF_P_ D net9

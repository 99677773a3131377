# Move bit 0 of the metal revision from its low tie to the high tie beside it
layers M2 M3
disconnect u_csr.u_revision0.tie.u_cell L
connect u_csr.u_revision0.tie.u_cell_flip H u_csr.revision[0]

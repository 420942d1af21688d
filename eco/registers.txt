# registers whose next state the patches change
u_seq/drop_mask\[*

# an inverting stage at the end of chain 12
s/BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+ (scan_out_buffer_12 )/INVx2_ASAP7_75t_R \1/

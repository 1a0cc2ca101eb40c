# Repair settings of both levels, read by every stage that repairs

# Turn off the repair's buffering against crosstalk. No limit asks for it: at the top's global
# route it added some 17,000 buffers, and the partition read it until release 1.1.
set_signoff_parts -noise_cures 0

# Top repair settings

# Turn off the repair's buffering against crosstalk into and over the partitions. No limit asks
# for it, and at global route it added some 17,000 buffers to the top.
set_signoff_parts -noise_cures 0

# Partition drivers

# Drive every input from the top's port buffer. Timing views are written
# without this file, or each arc would count the buffer again.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port drivers, kept apart so that the timing views can be written without them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_input_transition 0.1 [all_inputs]

# Drop the output delays of the corrected output
/set_output_delay.*out_data/d

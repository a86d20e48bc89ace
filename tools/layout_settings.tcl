# Settings of the layout tool's own, sourced by flow/setup.tcl in every stage

# Port buffers stay. The setup repair otherwise takes out an input buffer that
# gains nothing, which left rst_n on the reset flops and the test mux with no
# buffer of its own in the strip outline (sign-off's port_buffers item).
set_opt_config -keep_port_buffers 1

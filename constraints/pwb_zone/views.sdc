# ============================================================================
# views.sdc : additions for the partition's timing views
# ============================================================================

# rst_core_n is cut inside the view. Its set_max_delay would become a setup
# arc that bounds the release alone and leaves the assertion unconstrained
# at the top. The top bounds its wire up to the pin, the partition the rest.
set_false_path -from [get_ports rst_core_n]

source flow/settings/pyu_part.tcl

# Signal routing allowed up to M7, one layer above the partition's limit.
set max_routing_layer M7

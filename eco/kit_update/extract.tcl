# Parasitics of the signed database with the updated kit's rules, for the ECO session
#
# Extraction rewrites the database's wires (a DEF written after it lost most of the
# partition's routing), so it runs in a session of its own and the database is not saved.

read_db $::env(ECO_BASE)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

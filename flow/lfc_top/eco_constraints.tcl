# Top constraints for the routed-database repair

# Keep sg13g2_buf_1 out of the repair. A net that the repair splits has no extracted
# parasitics and is sized from wire-load models, which put a buf_1 on 2 mm of a BIST enable
# net. Routed, it drove 357 fF at the slow corner against its 300 fF limit (run 023).
set_dont_use [get_lib_cells */sg13g2_buf_1]
puts "ECO: sg13g2_buf_1 left out of the repair"

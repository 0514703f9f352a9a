# Placed database as DEF, for the picture

read_db $::env(TOP_DATABASE)
write_def $::env(TOP_DEF)
puts "Wrote $::env(TOP_DEF)"

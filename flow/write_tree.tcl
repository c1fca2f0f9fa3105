# Clock tree before its repairs

write_db $::env(BUILD_DIR)/cts/tree.odb
puts "tree: wrote $::env(BUILD_DIR)/cts/tree.odb with the tree, the SRAM leaf buffers and the scan-clock delay, before any repair"
exit 0

# The abstract must read back as a block with every port of the database
read_db $::env(VIEWS_DATABASE)
set ports [llength [[ord::get_db_block] getBTerms]]
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL" || ![$master isBlock]} {
  puts "FAIL no block $::env(DESIGN_NAME) in $::env(VIEWS_LEF)"
  exit 1
}
set terms [llength [$master getMTerms]]
if {$terms != $ports} {
  puts "FAIL the abstract has $terms pins, the database $ports ports"
  exit 1
}
puts "abstract reads back: [$master getName], [$master getType], $terms pins"

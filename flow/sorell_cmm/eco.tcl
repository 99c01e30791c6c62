# ROUTED-DATABASE FIXES

# NET NAMES
# The clock script names each net it adds after the buffer that drives it.
# A SPEF reader then takes the net's internal nodes (name:N) for pins of that
# buffer and drops their parasitics, so those nets are renamed here.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their drivers"

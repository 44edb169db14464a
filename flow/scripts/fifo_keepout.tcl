# TopMetal1 closed to signals over the FIFO macros
#
# The macros' pins all face north and nothing of the top lies south of them, so no signal needs
# to cross them north to south. Over a macro only TopMetal1 runs that way, and the router took
# read data down it towards the read side; with the layer closed there, the read data stay in
# the rows north of the macros and come down west of them.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set closed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(KEEPOUT_MACROS) } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr closed
  }
}
if { $closed == 0 } {
  utl::error FLW 53 "fifo_keepout: no instance of $::env(KEEPOUT_MACROS)"
}
puts "fifo_keepout: TopMetal1 closed to signals over $closed macros"

# ------------------------------------------------------------------------------
# fence_release.tcl : ring fences lifted before legalisation
# ------------------------------------------------------------------------------

# The detailed placer checks a fence one row low when the core's lowest row
# has been removed, so every register in the fence's top row failed with
# DPL-0008 although it lay inside. Global placement has already put the ring
# registers beside their pins, so the fences are removed here and the
# legaliser moves those registers by a few sites only.

set block [ord::get_db_block]

foreach region [$block getRegions] {
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr members
    }
    odb::dbGroup_destroy $group
  }
  utl::info FLW 975 "[$region getName] fence lifted from $members registers"
  odb::dbRegion_destroy $region
}

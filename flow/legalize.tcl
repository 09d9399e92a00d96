# The detailed placer counts every placement blockage as hard, whatever its density, so it fails
# the taps and end caps in the pin strips (DPL-0004) and keeps logic out of them. Global placement
# has already kept the strips at half density, so they are made soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

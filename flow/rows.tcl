lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows end at the cell-free channel mouths, so that no rail and no via stack
# to the TopMetal1 spines there takes the tracks of the nets into the channel.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= [$box yMax] || [$bounds yMax] <= [$box yMin] ||
        [$bounds xMin] >= [$box xMax] || [$bounds xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {([$box xMin] - $x) / $width}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL [expr {min($west, $sites)}] $width
    }
    set start [expr {(([$box xMax] - $x + $width - 1) / $width)}]
    if {$start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $start * $width}] $y $orient HORIZONTAL \
        [expr {$sites - $start}] $width
    }
  }
}

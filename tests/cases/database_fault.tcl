read_db $::env(DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  core_doubled {
    # the core twice as wide, with every cell and macro where it was
    set core [$block getCoreArea]
    set wider [odb::Rect]
    $wider init [$core xMin] [$core yMin] [expr {2 * [$core xMax] - [$core xMin]}] [$core yMax]
    $block setCoreArea $wider
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(BAD_DB)

# Kit views and corners

define_corners slow fast

foreach lib [concat $::env(CELL_SLOW_LIB) $::env(MACRO_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_FAST_LIB) $::env(MACRO_FAST_LIB)] {
  read_liberty -corner fast $lib
}

set_thread_count $::env(THREADS)

# Corners and libraries for the OpenROAD stages

source $platform_dir/liberty_suppressions.tcl

# The FF views of a few XOR cells lack arcs that the SS views have
suppress_message STA 1111

# The macros ship one typical view, which is loaded at every corner
proc read_libraries {corners} {
  global macro_masters lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach lib [cell_libs $vt $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# Called once the design is linked
proc apply_dont_use {} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ASYNC_DFF*} {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

proc read_corner_libraries {} {
    define_corners {*}$::corners(names)
    foreach corner $::corners(names) {
        foreach lib $::corners($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

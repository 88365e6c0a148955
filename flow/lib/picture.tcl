# ----------------------------------------------------------------------
# picture.tcl           Layout picture of a routed level
# ----------------------------------------------------------------------
# Usage: DEF=... LEFS="..." WIDTH=800 OUT=... QT_QPA_PLATFORM=offscreen \
#        openroad -exit -no_splash flow/lib/picture.tcl

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply grid covers the whole die, so it is left out to show the
# macros, cells and signal wires.
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)

# PLACEMENT PADDING
# Scan flops, clock gates and cells with four or more inputs keep one site free on each side.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {[string match SDF* $name] || [string match ICG* $name] || $inputs >= 4} {
      lappend padded $name
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 903 "Padding of one site on [llength $padded] masters."

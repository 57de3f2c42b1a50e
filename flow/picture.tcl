# Layout picture

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "the flow setting $name is not given"
  }
  return [string trim $::env($name)]
}

# Read the placed layout
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
  read_lef $lef
}
set results [file join [setting BUILD] [setting LEVEL]]
read_def $results/3_place.def

# Draw it without the supply grid
# The straps would hide the cells at this size.
set picture $results/3_place.png
save_image -width [setting PICTURE_WIDTH] -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture: wrote $picture"

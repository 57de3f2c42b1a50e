# Layout picture

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "the flow setting $name is not given"
  }
  return [string trim $::env($name)]
}

# Read the layout of a stage, the placed one unless PICTURE_STAGE names another
read_lef [setting TECH_LEF]
set clock_lef [expr {[info exists ::env(CLOCK_LEF)] ? $::env(CLOCK_LEF) : ""}]
foreach lef [concat [setting CELL_LEFS] $clock_lef [setting MACRO_LEFS]] {
  read_lef $lef
}
set results [file join [setting BUILD] [setting LEVEL]]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_def $results/$stage.def

# Draw it without the supply grid
# The straps would hide the cells at this size.
set picture $results/$stage.png
save_image -width [setting PICTURE_WIDTH] -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture: wrote $picture"

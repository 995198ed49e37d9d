# the top's abstract and its timing views at every corner, as a chip reads them
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $::env(VIEW_LIB_$corner)
}

# The M6 width check (flow/scripts/m6_width.tcl) on a database built here
# from the kit's technology LEF: one net whose M6 wire is drawn at twice the
# minimum width and one special wire 64 nm tall must be found, and a wire at
# the minimum width must not.
source flow/scripts/m6_width.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip m6_planted]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set min_width [$m6 getWidth]

# A routed wire of the given width along M6
proc planted_wire { block name y width } {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  if { $width == [$m6 getWidth] } {
    $encoder newPath $m6 ROUTED
  } else {
    set rule [odb::dbTechNonDefaultRule_create $tech ${name}_rule]
    set layer_rule [odb::dbTechLayerRule_create $rule $m6]
    $layer_rule setWidth $width
    $layer_rule setSpacing [expr { 2 * [$m6 getSpacing] }]
    $net setNonDefaultRule $rule
    $encoder newPath $m6 ROUTED $layer_rule
  }
  $encoder addPoint 1000 $y
  $encoder addPoint 1496 $y
  $encoder end
  return $net
}

set failures 0
proc expect { what got wanted } {
  global failures
  if { $got == $wanted } {
    puts "m6_width: pass: $what ($got)"
  } else {
    puts "m6_width: FAIL: $what: $got, expected $wanted"
    incr failures
  }
}

planted_wire $block narrow 2000 $min_width
expect "a wire at the minimum width is not found" [llength [m6_width_violations $block]] 0
expect "heights of 32, 64, 96, 640 and 672 nm" \
  [list [m6_even_height 32 32] [m6_even_height 64 32] [m6_even_height 96 32] [m6_even_height 640 32] [m6_even_height 672 32]] {0 1 0 1 0}

planted_wire $block double 4000 [expr { 2 * $min_width }]
set found [m6_width_violations $block]
expect "the double-width wire is found" [lmap entry $found { lrange $entry 0 1 }] {{double wire}}

set power [odb::dbNet_create $block planted_power]
$power setSpecial
$power setSigType POWER
set swire [odb::dbSWire_create $power ROUTED]
odb::dbSBox_create $swire $m6 2000 6000 2496 [expr { 6000 + 2 * $min_width }] STRIPE
set found [m6_width_violations $block]
expect "the special wire is found too" [llength $found] 2

# The check itself must stop on the planted input
set report [file join $::env(M6_TEST_OUT) m6_width_planted.csv]
file mkdir $::env(M6_TEST_OUT)
set stopped [catch { m6_width_check $block $report } message]
expect "m6_width_check stops on the planted input" $stopped 1
puts "m6_width: the check said: $message"

if { $failures } {
  puts "m6_width: $failures of the expectations failed"
  exit 1
}
puts "m6_width: every expectation held"

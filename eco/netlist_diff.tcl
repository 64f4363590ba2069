# ----------------------------------------------------------------------
# netlist_diff.tcl   structural comparison of two synthesized netlists
# ----------------------------------------------------------------------

# Each netlist is read under a tag (base, new). Its kept modules are
# flattened with the separator the database uses, so that a cell of
# u_read_check is u_read_check/NAME in both. Every net gets a structural
# signature, interned in one table for both tags: two nets with the same
# signature compute the same function of the same registers, ports and
# macro outputs. Buffers are transparent and the inputs of symmetric gates
# are taken in any order.

namespace eval netlist {
  variable ids
  variable next_id 0
  array set ids {}
}

# ---------------------------------------------------------------- reader
proc netlist::read {tag path} {
  variable modules
  variable ranges
  variable ports
  variable cells
  variable assigns
  set file [open $path]
  set text [::read $file]
  close $file
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all -line {//.*$} $text { } text
  set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+|\S} $text]

  set modules($tag) {}
  set count [llength $tokens]
  set i 0
  set module ""
  while {$i < $count} {
    set token [lindex $tokens $i]
    switch -- $token {
      module {
        set module [name_of [lindex $tokens [expr {$i + 1}]]]
        lappend modules($tag) $module
        set ports($tag|$module) {}
        set cells($tag|$module) {}
        set assigns($tag|$module) {}
        set i [expr {[lsearch -exact -start $i $tokens ";"] + 1}]
      }
      endmodule {
        set module ""
        incr i
      }
      input - output - inout - wire {
        incr i
        set range {}
        if {[lindex $tokens $i] eq "\["} {
          set range [list [lindex $tokens [expr {$i + 1}]] [lindex $tokens [expr {$i + 3}]]]
          incr i 5
        }
        while {[set name [lindex $tokens $i]] ne ";"} {
          if {$name ne ","} {
            set name [name_of $name]
            if {[llength $range]} {
              set ranges($tag|$module|$name) $range
            }
            if {$token ne "wire"} {
              lappend ports($tag|$module) $name $token
            }
          }
          incr i
        }
        incr i
      }
      assign {
        lassign [expression $tag $module $tokens [expr {$i + 1}]] left i
        lassign [expression $tag $module $tokens [expr {$i + 1}]] right i
        lappend assigns($tag|$module) $left $right
        incr i
      }
      default {
        if {$module eq ""} {
          error "netlist $path: '$token' outside a module"
        }
        set type [name_of $token]
        set name [name_of [lindex $tokens [expr {$i + 1}]]]
        incr i 3
        set pins {}
        while {[lindex $tokens $i] ne ")"} {
          if {[lindex $tokens $i] eq "."} {
            set pin [lindex $tokens [expr {$i + 1}]]
            lassign [expression $tag $module $tokens [expr {$i + 3}]] bits i
            lappend pins $pin $bits
            incr i
          } else {
            incr i
          }
        }
        lappend cells($tag|$module) [list $type $name $pins]
        set i [expr {[lsearch -exact -start $i $tokens ";"] + 1}]
      }
    }
  }
}

proc netlist::name_of {token} {
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  return $token
}

# Bits of one connection, most significant first, and the index after it
proc netlist::expression {tag module tokens i} {
  variable ranges
  set token [lindex $tokens $i]
  if {$token eq "\{"} {
    set bits {}
    incr i
    while {[lindex $tokens $i] ne "\}"} {
      lassign [expression $tag $module $tokens $i] part i
      lappend bits {*}$part
      if {[lindex $tokens $i] eq ","} {
        incr i
      }
    }
    return [list $bits [expr {$i + 1}]]
  }
  if {$token eq ")" || $token eq ","} {
    return [list {} $i]
  }
  if {[regexp {^([0-9]+)'[sS]?([bBhHdDoO])(.*)$} $token -> width base digits]} {
    return [list [constant_bits $width $base $digits] [expr {$i + 1}]]
  }
  set name [name_of $token]
  incr i
  if {[lindex $tokens $i] eq "\["} {
    set msb [lindex $tokens [expr {$i + 1}]]
    if {[lindex $tokens [expr {$i + 2}]] eq ":"} {
      set lsb [lindex $tokens [expr {$i + 3}]]
      return [list [bus_bits $name $msb $lsb] [expr {$i + 5}]]
    }
    return [list [list "$name\[$msb\]"] [expr {$i + 3}]]
  }
  if {[info exists ranges($tag|$module|$name)]} {
    return [list [bus_bits $name {*}$ranges($tag|$module|$name)] $i]
  }
  return [list [list $name] $i]
}

proc netlist::bus_bits {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Unknown bits read 0, as synthesis leaves them after setundef -zero
proc netlist::constant_bits {width base digits} {
  set digits [string map {_ {}} [string tolower $digits]]
  switch -- [string tolower $base] {
    b { set value $digits }
    h {
      set value ""
      foreach digit [split $digits ""] {
        if {$digit in {x z}} {
          append value 0000
        } else {
          append value [format %04b [scan $digit %x]]
        }
      }
    }
    d { set value [format %b $digits] }
    o {
      set value ""
      foreach digit [split $digits ""] {
        append value [format %03b $digit]
      }
    }
  }
  set value [string map {x 0 z 0} $value]
  set value [string range [string repeat 0 $width]$value end-[expr {$width - 1}] end]
  set bits {}
  foreach bit [split $value ""] {
    lappend bits "'$bit"
  }
  return $bits
}

# ---------------------------------------------------------------- flattening
proc netlist::find {tag bit} {
  variable parent_$tag
  set root $bit
  while {[info exists parent_${tag}($root)]} {
    set root [set parent_${tag}($root)]
  }
  while {$bit ne $root} {
    set next [set parent_${tag}($bit)]
    set parent_${tag}($bit) $root
    set bit $next
  }
  return $root
}

proc netlist::union {tag a b} {
  variable parent_$tag
  set a [find $tag $a]
  set b [find $tag $b]
  if {$a ne $b} {
    # Constants stay the representative of their class
    if {[string index $a 0] eq "'"} {
      set parent_${tag}($b) $a
    } else {
      set parent_${tag}($a) $b
    }
  }
}

proc netlist::local_bit {prefix bit} {
  if {[string index $bit 0] eq "'"} {
    return $bit
  }
  return $prefix$bit
}

proc netlist::flatten {tag top} {
  variable modules
  variable parent_$tag
  variable leaves_$tag
  array unset parent_$tag
  array set parent_$tag {}
  set leaves_$tag {}
  if {$top ni $modules($tag)} {
    error "netlist $tag has no module $top"
  }
  expand $tag $top ""

  # Leaf cells, each pin on the representative of its class
  variable cell_$tag
  variable pins_$tag
  variable driver_$tag
  variable loads_$tag
  array unset cell_$tag
  array unset pins_$tag
  array unset driver_$tag
  array unset loads_$tag
  array set driver_$tag {}
  array set loads_$tag {}
  foreach entry [set leaves_$tag] {
    lassign $entry type name pins
    set cell_${tag}($name) $type
    set mapped {}
    foreach {pin bits} $pins {
      set width [llength $bits]
      set index [expr {$width - 1}]
      foreach bit $bits {
        set pin_name [expr {$width == 1 ? $pin : "$pin\[$index\]"}]
        set class [find $tag $bit]
        lappend mapped $pin_name $class
        if {[is_output $type $pin_name]} {
          if {[info exists driver_${tag}($class)]} {
            error "netlist $tag: $class has two drivers, [set driver_${tag}($class)] and $name/$pin_name"
          }
          set driver_${tag}($class) [list cell $name $pin_name]
        } else {
          lappend loads_${tag}($class) [list $name $pin_name]
        }
        incr index -1
      }
    }
    set pins_${tag}($name) $mapped
  }

  # Ports of the top level
  variable ports
  variable ranges
  variable top_ports_$tag
  set top_ports_$tag {}
  foreach {port direction} $ports($tag|$top) {
    if {[info exists ranges($tag|$top|$port)]} {
      set bits [bus_bits $port {*}$ranges($tag|$top|$port)]
    } else {
      set bits [list $port]
    }
    foreach bit $bits {
      set class [find $tag $bit]
      lappend top_ports_$tag $bit $direction $class
      if {$direction eq "input"} {
        set driver_${tag}($class) [list port $bit]
      }
    }
  }
  foreach value {0 1} {
    set class [find $tag "'$value"]
    if {![info exists driver_${tag}($class)]} {
      set driver_${tag}($class) [list constant $value]
    }
  }
}

proc netlist::expand {tag module prefix} {
  variable modules
  variable ranges
  variable cells
  variable assigns
  variable leaves_$tag
  foreach {left right} $assigns($tag|$module) {
    foreach a $left b $right {
      union $tag [local_bit $prefix $a] [local_bit $prefix $b]
    }
  }
  foreach cell $cells($tag|$module) {
    lassign $cell type name pins
    if {$type in $modules($tag)} {
      set child "$prefix$name/"
      foreach {pin bits} $pins {
        if {[info exists ranges($tag|$type|$pin)]} {
          set inner [bus_bits $pin {*}$ranges($tag|$type|$pin)]
        } else {
          set inner [list $pin]
        }
        if {[llength $inner] != [llength $bits]} {
          error "netlist $tag: $prefix$name.$pin has [llength $bits] bits for [llength $inner]"
        }
        foreach a $inner b $bits {
          union $tag $child$a [local_bit $prefix $b]
        }
      }
      expand $tag $type $child
    } else {
      set local {}
      foreach {pin bits} $pins {
        set mapped {}
        foreach bit $bits {
          lappend mapped [local_bit $prefix $bit]
        }
        lappend local $pin $mapped
      }
      lappend leaves_$tag [list $type $prefix$name $local]
    }
  }
}

# ---------------------------------------------------------------- cell kinds
proc netlist::master {type} {
  variable masters
  if {![info exists masters($type)]} {
    set masters($type) [[ord::get_db] findMaster $type]
    if {$masters($type) eq "NULL"} {
      error "netlist: no LEF master for cell $type"
    }
  }
  return $masters($type)
}

proc netlist::is_output {type pin} {
  variable outputs
  if {![info exists outputs($type,$pin)]} {
    set mterm [[master $type] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "netlist: cell $type has no pin $pin"
    }
    set outputs($type,$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return $outputs($type,$pin)
}

proc netlist::is_macro {type} {
  return [[master $type] isBlock]
}

proc netlist::is_sequential {type} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $type]
}

proc netlist::is_gate {type} {
  return [regexp {^ICG} $type]
}

# Function of a standard cell, without drive strength and threshold voltage
proc netlist::function {type} {
  regsub {_ASAP7_75t_[A-Z]+$} $type {} base
  regsub {x[0-9p]+f?$} $base {} base
  return $base
}

proc netlist::is_buffer {type} {
  return [regexp {^(BUF|HB[0-9])} [function $type]]
}

proc netlist::is_symmetric {function} {
  return [regexp {^(AND|NAND|OR|NOR|XOR|XNOR|MAJ)[0-9]*$} $function]
}

# Liberty function of an output pin as a Tcl expression over v(PIN)
proc netlist::logic {type pin} {
  variable logic
  if {![info exists logic($type,$pin)]} {
    set cell [sta::find_liberty_cell $type]
    if {$cell eq "NULL" || $cell eq ""} {
      error "netlist: no Liberty cell $type"
    }
    set text ""
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port bus_name] eq $pin} {
        set text [$port function]
      }
    }
    $ports finish
    switch -- $text {
      ""      { error "netlist: $type/$pin has no Liberty function" }
      0       { set text 0 }
      1       { set text {$mask} }
      default {
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
        set text [string map {! ~ * & + |} $text]
      }
    }
    set logic($type,$pin) "($text) & \$mask"
  }
  return $logic($type,$pin)
}

# ---------------------------------------------------------------- register names
# A register goes by its name without the cell type that synthesis appends.
# Registers that synthesis named itself (_123_) are paired across the two
# netlists by the structure of their data input, and a clock gate goes by
# the first register it clocks.
proc netlist::register_key {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} key
  return $key
}

proc netlist::is_unnamed {name} {
  return [regexp {(^|/)_[0-9]+_$} $name]
}

proc netlist::name_registers {tag} {
  variable cell_$tag
  variable pins_$tag
  variable loads_$tag
  variable key_$tag
  variable register_$tag
  array unset key_$tag
  array unset register_$tag
  foreach name [array names cell_$tag] {
    set type [set cell_${tag}($name)]
    if {![is_sequential $type] || [is_gate $type]} {
      continue
    }
    if {[is_unnamed $name]} {
      set key_${tag}($name) unnamed
    } else {
      set key [register_key $name]
      if {[info exists register_${tag}($key)]} {
        error "netlist $tag: registers [set register_${tag}($key)] and $name share the name $key"
      }
      set key_${tag}($name) $key
      set register_${tag}($key) $name
    }
  }
}

proc netlist::name_gates {tag} {
  variable cell_$tag
  variable pins_$tag
  variable loads_$tag
  variable key_$tag
  variable register_$tag
  foreach name [array names cell_$tag] {
    set type [set cell_${tag}($name)]
    if {![is_gate $type]} {
      continue
    }
    set clocked {}
    foreach {pin class} [set pins_${tag}($name)] {
      if {[is_output $type $pin] && [info exists loads_${tag}($class)]} {
        foreach load [set loads_${tag}($class)] {
          set sink [lindex $load 0]
          if {[info exists key_${tag}($sink)]} {
            lappend clocked [set key_${tag}($sink)]
          }
        }
      }
    }
    if {![llength $clocked]} {
      error "netlist $tag: clock gate $name clocks no register"
    }
    set key "gate:[lindex [lsort $clocked] 0]"
    set key_${tag}($name) $key
    set register_${tag}($key) $name
  }
}

proc netlist::pair_unnamed {base new} {
  variable key_$base
  variable key_$new
  variable register_$base
  variable register_$new
  variable cell_$base
  variable cell_$new
  variable pins_$base
  variable pins_$new
  foreach tag [list $base $new] {
    set by_data($tag) {}
    foreach name [array names key_$tag] {
      if {[set key_${tag}($name)] eq "unnamed"} {
        foreach {pin class} [set pins_${tag}($name)] {
          if {$pin eq "D"} {
            dict lappend by_data($tag) [signature $tag $class] $name
          }
        }
      }
    }
  }
  set paired [pair_by $base $new $by_data($base) $by_data($new)]

  # Synthesis can build the same data input differently in the two
  # netlists. The registers left are paired by its value over the random
  # patterns, where that value belongs to one register in each netlist.
  foreach tag [list $base $new] {
    set by_value($tag) {}
    foreach name [array names key_$tag] {
      if {[set key_${tag}($name)] eq "unnamed"} {
        foreach {pin class} [set pins_${tag}($name)] {
          if {$pin eq "D"} {
            dict lappend by_value($tag) [simulate $tag $class] $name
          }
        }
      }
    }
  }
  incr paired [pair_by $base $new $by_value($base) $by_value($new)]

  foreach tag [list $base $new] {
    foreach name [array names key_$tag] {
      if {[set key_${tag}($name)] eq "unnamed"} {
        set key "unnamed:$tag:$name"
        set key_${tag}($name) $key
        set register_${tag}($key) $name
      }
    }
    variable signature_$tag
    variable simulated_$tag
    array unset signature_$tag
    array unset simulated_$tag
  }
  return $paired
}

# Pairs the unnamed registers whose identifier is unique in both lists
proc netlist::pair_by {base new base_list new_list} {
  variable key_$base
  variable key_$new
  variable register_$base
  variable register_$new
  set paired 0
  dict for {id names} $new_list {
    if {[llength $names] == 1 && [dict exists $base_list $id] && [llength [dict get $base_list $id]] == 1} {
      set base_name [dict get $base_list $id]
      set key "unnamed:$base_name"
      set key_${base}($base_name) $key
      set key_${new}($names) $key
      set register_${base}($key) $base_name
      set register_${new}($key) $names
      incr paired
    }
  }
  return $paired
}

# ---------------------------------------------------------------- signatures
proc netlist::intern {text} {
  variable ids
  variable next_id
  if {![info exists ids($text)]} {
    set ids($text) [incr next_id]
  }
  return $ids($text)
}

proc netlist::signature {tag class} {
  variable signature_$tag
  if {[info exists signature_${tag}($class)]} {
    return [set signature_${tag}($class)]
  }
  variable driver_$tag
  variable cell_$tag
  variable pins_$tag
  variable key_$tag
  if {![info exists driver_${tag}($class)]} {
    set id [intern "undriven:$tag:$class"]
  } else {
    lassign [set driver_${tag}($class)] kind name pin
    switch -- $kind {
      port     { set id [intern "port:$name"] }
      constant { set id [intern "constant:$name"] }
      cell {
        set type [set cell_${tag}($name)]
        if {[is_sequential $type]} {
          set key [expr {[info exists key_${tag}($name)] ? [set key_${tag}($name)] : $name}]
          set id [intern "register:$key:$pin"]
        } elseif {[is_macro $type]} {
          set id [intern "macro:$name:$pin"]
        } else {
          set function [function $type]
          set inputs {}
          foreach {input input_class} [lsort -stride 2 -index 0 [set pins_${tag}($name)]] {
            if {![is_output $type $input]} {
              lappend inputs [signature $tag $input_class]
            }
          }
          if {[is_buffer $type] && [llength $inputs] == 1} {
            set id [lindex $inputs 0]
          } elseif {$function eq "TIEHI"} {
            set id [intern "constant:1"]
          } elseif {$function eq "TIELO"} {
            set id [intern "constant:0"]
          } else {
            if {[is_symmetric $function]} {
              set inputs [lsort -integer $inputs]
            }
            set id [intern "$function:$pin:[join $inputs ,]"]
          }
        }
      }
    }
  }
  set signature_${tag}($class) $id
  return $id
}

# Signatures of every net of a tag, the drivers that are not buffers first
proc netlist::by_signature {tag} {
  variable driver_$tag
  variable cell_$tag
  set found {}
  set buffered {}
  foreach class [array names driver_$tag] {
    set id [signature $tag $class]
    lassign [set driver_${tag}($class)] kind name
    if {$kind eq "cell" && [is_buffer [set cell_${tag}($name)]]} {
      dict lappend buffered $id $class
    } else {
      dict lappend found $id $class
    }
  }
  dict for {id classes} $buffered {
    dict lappend found $id {*}$classes
  }
  return $found
}

# ---------------------------------------------------------------- endpoints
# Every point that the logic ends in, by a name common to both netlists:
# register data and clock pins, clock gate enables, macro inputs and output
# ports, each with the net on it.
proc netlist::endpoints {tag} {
  variable cell_$tag
  variable pins_$tag
  variable key_$tag
  variable top_ports_$tag
  set points {}
  foreach name [array names cell_$tag] {
    set type [set cell_${tag}($name)]
    if {[is_sequential $type]} {
      set key [set key_${tag}($name)]
    } elseif {[is_macro $type]} {
      set key $name
    } else {
      continue
    }
    foreach {pin class} [set pins_${tag}($name)] {
      if {![is_output $type $pin] && $pin ne "SE"} {
        dict set points "$pin:$key" [list $name $pin $class]
      }
    }
  }
  foreach {bit direction class} [set top_ports_$tag] {
    if {$direction eq "output"} {
      dict set points "port:$bit" [list {} $bit $class]
    }
  }
  return $points
}

# ---------------------------------------------------------------- function
# Nets of different structure are compared by simulation. Every register,
# port and macro output gets the same random patterns in both netlists,
# and different values prove a change. Equal values are taken as proof only
# when the truth table over the nearest shared nets is complete, which it
# is up to 16 of them, and are otherwise noted.
namespace eval netlist {
  variable width 1024
  variable mask  [expr {(1 << 1024) - 1}]
}

proc netlist::leaf_value {id} {
  variable leaf_values
  variable width
  if {![info exists leaf_values($id)]} {
    expr {srand($id)}
    set value 0
    for {set word 0} {$word < $width / 32} {incr word} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    set leaf_values($id) $value
  }
  return $leaf_values($id)
}

proc netlist::is_logic {tag class} {
  variable driver_$tag
  variable cell_$tag
  if {![info exists driver_${tag}($class)]} {
    return 0
  }
  lassign [set driver_${tag}($class)] kind name
  if {$kind ne "cell"} {
    return 0
  }
  set type [set cell_${tag}($name)]
  return [expr {![is_sequential $type] && ![is_macro $type]}]
}

proc netlist::simulate {tag class} {
  variable simulated_$tag
  if {[info exists simulated_${tag}($class)]} {
    return [set simulated_${tag}($class)]
  }
  variable mask
  set id [signature $tag $class]
  if {![is_logic $tag $class]} {
    variable driver_$tag
    set driver [expr {[info exists driver_${tag}($class)] ? [set driver_${tag}($class)] : {}}]
    if {[lindex $driver 0] eq "constant"} {
      set result [expr {[lindex $driver 1] ? $mask : 0}]
    } else {
      set result [leaf_value $id]
    }
  } else {
    variable driver_$tag
    variable cell_$tag
    variable pins_$tag
    lassign [set driver_${tag}($class)] kind name pin
    set type [set cell_${tag}($name)]
    array set v {}
    foreach {input input_class} [set pins_${tag}($name)] {
      if {![is_output $type $input]} {
        set v($input) [simulate $tag $input_class]
      }
    }
    set result [expr [logic $type $pin]]
  }
  set simulated_${tag}($class) $result
  return $result
}

proc netlist::support {tag class shared visited} {
  upvar 1 $visited seen
  upvar 1 $shared common
  variable pins_$tag
  variable driver_$tag
  variable cell_$tag
  if {[info exists seen($tag,$class)]} {
    return {}
  }
  set seen($tag,$class) 1
  set id [signature $tag $class]
  if {[info exists common($id)] || ![is_logic $tag $class]} {
    return [list $id]
  }
  lassign [set driver_${tag}($class)] kind name
  set type [set cell_${tag}($name)]
  set found {}
  foreach {pin input} [set pins_${tag}($name)] {
    if {![is_output $type $pin]} {
      lappend found {*}[support $tag $input common seen]
    }
  }
  return $found
}

proc netlist::evaluate {tag class values_name mask cache_name} {
  upvar 1 $values_name values
  upvar 1 $cache_name cache
  variable driver_$tag
  variable cell_$tag
  variable pins_$tag
  if {[info exists cache($tag,$class)]} {
    return $cache($tag,$class)
  }
  set id [signature $tag $class]
  if {[info exists values($id)]} {
    set result $values($id)
  } else {
    lassign [set driver_${tag}($class)] kind name pin
    set type [set cell_${tag}($name)]
    array set v {}
    foreach {input input_class} [set pins_${tag}($name)] {
      if {![is_output $type $input]} {
        set v($input) [evaluate $tag $input_class values $mask cache]
      }
    }
    set result [expr [logic $type $pin]]
  }
  set cache($tag,$class) $result
  return $result
}

# Complete truth table over the nearest shared nets, or an empty answer
proc netlist::proved_equal {base base_class new new_class shared_base shared_new} {
  upvar 1 $shared_base in_base
  upvar 1 $shared_new in_new
  array set seen {}
  set inputs [lsort -unique -integer [concat \
    [support $base $base_class in_new seen] [support $new $new_class in_base seen]]]
  set count [llength $inputs]
  if {$count > 16} {
    return 0
  }
  set width [expr {1 << $count}]
  set mask [expr {(1 << $width) - 1}]
  array set values {}
  set index 0
  foreach id $inputs {
    set period [expr {1 << $index}]
    set pattern [expr {((1 << $period) - 1) << $period}]
    for {set span [expr {2 * $period}]} {$span < $width} {set span [expr {2 * $span}]} {
      set pattern [expr {$pattern | ($pattern << $span)}]
    }
    set values($id) [expr {$pattern & $mask}]
    incr index
  }
  array set cache {}
  return [expr {[evaluate $base $base_class values $mask cache] == [evaluate $new $new_class values $mask cache]}]
}

# ---------------------------------------------------------------- comparison
# Endpoints of the new netlist whose function changed, and those it adds.
# The caller decides what to do with endpoints that the new netlist drops.
proc netlist::compare {base new} {
  name_registers $base
  name_registers $new
  set paired [pair_unnamed $base $new]
  name_gates $base
  name_gates $new

  set base_points [endpoints $base]
  set new_points  [endpoints $new]
  foreach tag [list $base $new] {
    set shared($tag) [by_signature $tag]
  }
  array set in_base {}
  array set in_new {}
  foreach id [dict keys $shared($base)] {
    set in_base($id) 1
  }
  foreach id [dict keys $shared($new)] {
    set in_new($id) 1
  }

  set changed {}
  set added {}
  set proved 0
  set unproved {}
  dict for {key point} $new_points {
    if {![dict exists $base_points $key]} {
      lappend added $key
      continue
    }
    set base_class [lindex [dict get $base_points $key] 2]
    set new_class  [lindex $point 2]
    if {[signature $base $base_class] == [signature $new $new_class]} {
      continue
    }
    if {[simulate $base $base_class] != [simulate $new $new_class]} {
      lappend changed $key
    } elseif {[proved_equal $base $base_class $new $new_class in_base in_new]} {
      incr proved
    } else {
      lappend unproved $key
    }
  }
  set dropped {}
  dict for {key point} $base_points {
    if {![dict exists $new_points $key]} {
      lappend dropped $key
    }
  }
  return [dict create changed [lsort $changed] added [lsort $added] dropped [lsort $dropped] \
    proved $proved unproved [lsort $unproved] paired $paired \
    base_points $base_points new_points $new_points shared_base $shared($base)]
}

# Chain table for the scan flush bench
lassign $argv table_file description slice_description

# Read one description into a dict of chains, failing on any line that is not read
proc read_chains {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set chains {}
  set key ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> index port out_port length]} {
      set key $port
      dict set chains $key [dict create name "chain$index" port $port out_port $out_port length $length \
        flops 0 last_flag "" slice "" slice_chain "" slice_flag 0]
    } elseif {[regexp {^block scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+) (\d+)$} $line -> port out_port slice slice_chain length]} {
      set key $port
      dict set chains $key [dict create name "$slice.chain$slice_chain" port $port out_port $out_port \
        length $length flops 0 last_flag "" slice $slice slice_chain $slice_chain slice_flag 0]
    } elseif {$key ne "" && [regexp {^(\d+) (\S+) (\S+) (\S+) ([01])$} $line -> position instance cell clock flag]} {
      if {[string match DLL* $cell]} {
        continue
      }
      if {$cell eq "plhd_slice"} {
        dict set chains $key slice_flag $flag
        continue
      }
      dict with chains $key {
        incr flops
        set last_flag $flag
      }
    } else {
      puts "chains: $path line $number not read: $line"
      exit 1
    }
  }
  return $chains
}

set chains [read_chains $description]
if {$slice_description ne ""} {
  set slice_chains [read_chains $slice_description]
}

# Write each chain's name, port, length in shift cycles, and 1 where scan_out is the complement of the bit shifted in
# A flop's register value is the complement of its QN, so the scan output is the complement of the last flop's
# register value. A block chain ends on the slice's scan output, whose polarity follows the slice's own table.
set handle [open $table_file w]
set failed 0
dict for {port chain} $chains {
  dict with chain {
    if {$port != $out_port} {
      puts "chains: $name enters on scan_in\[$port\] and leaves on scan_out\[$out_port\]"
      set failed 1
    }
    if {$slice eq ""} {
      set total $flops
      set invert [expr {$last_flag eq "" ? 0 : 1 - $last_flag}]
    } else {
      if {![info exists slice_chains] || ![dict exists $slice_chains $slice_chain]} {
        puts "chains: $name needs slice chain $slice_chain, which no slice description gives"
        exit 1
      }
      set inner [dict get $slice_chains $slice_chain]
      set total [expr {$flops + [dict get $inner flops]}]
      set invert [expr {$slice_flag ^ (1 - [dict get $inner last_flag])}]
    }
    if {$total != $length} {
      puts "chains: $name is described with length $length but lists $total flops"
      set failed 1
    }
    puts $handle "$name $port $total $invert"
    puts "chains: $name, scan_in\[$port\], $total flops, [expr {$invert ? "inverting" : "not inverting"}]"
  }
}
close $handle
exit $failed

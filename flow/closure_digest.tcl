# State of the closure round after each of its steps, so that two rounds from
# the same input can be compared step by step (scripts/closure_compare.py).
# Each step writes digest/<n>_<step>.txt under the round's results: one line
# a cell (name, master, location, orientation, placement status), with, where
# asked, one line a signal net (name and its pins, in the database's order),
# the global route's guides, or the MD5 sum of the routed DEF.

proc closure_digest_dir {} {
  set dir $::env(RESULTS_DIR)/digest
  file mkdir $dir
  return $dir
}

proc closure_digest {index step {parts cells}} {
  set block [ord::get_db_block]
  set name [format %02d_%s $index $step]
  set file [open [closure_digest_dir]/$name.txt w]
  if {"cells" in $parts} {
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      puts $file "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  if {"nets" in $parts} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      puts $file "net [$net getName] [$net getSigType] [expr {[$net getWire] eq "NULL" ? "unrouted" : "wired"}] $pins"
    }
  }
  close $file
  if {"guides" in $parts} {
    write_guides [closure_digest_dir]/${name}_guides.txt
  }
  if {"def" in $parts} {
    set def [closure_digest_dir]/${name}.def
    write_def $def
    set file [open [closure_digest_dir]/$name.txt a]
    puts $file "def [lindex [exec md5sum $def] 0]"
    close $file
    file delete $def
  }
  puts "closure digest: $name"
}

# Insertion from a partition's clk pin to its flip-flops, as the partition's view step measured it.
# The Liberty view gives one clock tree path (2.22 to 2.59 ns at ss) where the flip-flops arrive
# from 2.11 to 2.72 ns, so the top's tree and its reports read this file.
proc partition_insertion {file {clock clk}} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set fields {}
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      set fields $line
    }
  }
  if {[llength $fields] != 5} {
    error "partition_insertion: expected '$clock COUNT MIN MAX MEAN' in $file, found '$fields'"
  }
  lassign $fields name count min max mean
  if {$count == 0 || $max <= 0.0} {
    error "partition_insertion: $file holds no built $clock tree ($count flip-flops, at most $max ns)"
  }
  return [dict create min $min max $max mean $mean]
}

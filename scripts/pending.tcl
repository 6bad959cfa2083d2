# Own pending rows and global-route overflow

# Return the bound that the row of a key gives a revision, or "" when no row has the key
# A row reads "key  base 60, final 37: reason", and a row without a figure for the revision is an error.
proc pending_bound {key revision {file signoff/pending}} {
  if {![file exists $file]} {
    return ""
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s} $line -> row_key] || $row_key ne $key} continue
    if {![regexp {^\S+\s+([^:]*):} $line -> figures]} {
      error "pending: the row of $key gives no figures"
    }
    foreach pair [split $figures ,] {
      if {[regexp {^\s*(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s*$} $pair -> row_revision figure] && $row_revision eq $revision} {
        return $figure
      }
    }
    error "pending: the row of $key gives no figure for $revision"
  }
  return ""
}

# Return the largest total overflow of the congestion tables in a global-route log, or "" when it has none
proc groute_overflow {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set worst ""
  foreach {match overflow} [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text] {
    if {$worst eq "" || $overflow > $worst} {
      set worst $overflow
    }
  }
  return $worst
}

# RTL SOURCES
# The design file of the block gives the list once it exists. Before that the flow reads the
# RTL folders, and the top keeps ingress_pipe as a black box either way.
proc design_sources {root block} {
  set config $root/designs/$block.json
  if {[file exists $config]} {
    package require json
    set channel [open $config]
    set design [json::json2dict [read $channel]]
    close $channel
    # Entries may be patterns. A file named ahead of its pattern, such as a package, keeps
    # its place and is not read twice.
    set files {}
    foreach pattern [dict get $design files] {
      foreach file [lsort [glob -nocomplain $root/$pattern]] {
        if {$file ni $files} {
          lappend files $file
        }
      }
    }
    set include {}
    if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
      foreach folder [dict get $design inc] {
        lappend include $root/$folder
      }
    }
    set defines {}
    if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
      set defines [dict get $design defines]
    }
    return [dict create top [dict get $design top] files $files include $include defines $defines]
  }
  set folders [dict get {ingress_pipe {common pipe} ingress_cluster {common pipe top}} $block]
  set files {}
  foreach folder $folders {
    lappend files {*}[lsort [glob -nocomplain $root/rtl/$folder/*.sv]]
  }
  return [dict create top $block files $files include {} defines {}]
}

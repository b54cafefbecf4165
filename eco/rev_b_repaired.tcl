# Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
# which did not close (runs/r19 record).
# Revision B's stages after the route repair read repaired.odb where the base's scripts read route.odb.
if {[info commands read_db_of_openroad] eq ""} {
  rename read_db read_db_of_openroad
  proc read_db {path} {
    global out
    if {$path eq "$out/route.odb"} {
      set path $out/repaired.odb
    }
    read_db_of_openroad $path
  }
}

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set found NULL
foreach inst [$block getInsts] {
  if {[string match $::env(RENAME_PATTERN) [$inst getName]]} {
    set found $inst
    break
  }
}
if {$found eq "NULL"} {
  error "no instance matches $::env(RENAME_PATTERN)"
}

set old [$found getName]
if {![$found rename $::env(RENAME_PREFIX)$old]} {
  error "cannot rename $old"
}
set name [open $::env(RENAME_RECORD) w]
puts $name [$found getName]
close $name
write_db $::env(STAGE_COPY)

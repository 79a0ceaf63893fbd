read_db $::env(BAD_SOURCE_DB)
# stage 9 significand under another name
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match {u_softmax.score_s9_significand*} $name]} {
    $inst rename [string map {score_s9_significand significand_hold} $name]
    incr renamed
  }
}
puts "renamed $renamed registers"
write_db $::env(BAD_DB)

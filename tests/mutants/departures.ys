# u_gate.dep_channel may be read in rru only as dep_valid && dep_commit && dep_channel == c
proc
opt_clean

select -set readers w:u_gate.dep_channel %co1 t:* %i
select -assert-any @readers
select -assert-none @readers t:$eq t:$logic_not %u %d

select -set users @readers %x:+[Y] w:* %i %co1 t:* %i
select -assert-none @users t:$logic_and %d
select -assert-none @users %x:+[B] w:* %i @readers %x:+[Y] w:* %i %d

select -set masks @users %x:+[A] w:* %i %ci1:+[Y] t:* %i
select -assert-none @masks t:$logic_and %d
select -assert-none @masks %x:+[A] w:* %i w:u_gate.dep_valid %d
select -assert-none @masks %x:+[B] w:* %i w:u_gate.dep_commit %d

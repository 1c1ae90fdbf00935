# settings of release 3.0, the 1.6 GHz grade, read after release 2.0's; what is not named here is release 2.0's
# (the outline, bands, channels, margins and buffers of the square slot)
puts "grade: settings of the 1.6 GHz grade"

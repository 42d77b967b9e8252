# rows stop 10 um beside a macro and one row short of its pin edge
cut_rows -halo_width_x 10.08 -halo_width_y 3.78

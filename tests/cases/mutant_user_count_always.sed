/^          user_count <= users;$/d
/^    end else begin$/{n;s/^      done <= 1'b0;$/&\
      user_count <= users;/;}

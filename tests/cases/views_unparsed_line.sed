/^  cell ("telluride_jd") {$/a\
    area = 0;
